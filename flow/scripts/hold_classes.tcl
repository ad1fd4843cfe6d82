# Hold classes whose gap to sign-off the flow's timing does not see (cts_repair.tcl, grt_repair.tcl,
# the top's grt_prepare.tcl)
#
# The flow times both corners in one session and gives clock cells the unaged late derate of 1.05,
# where sign-off ages them at 1.124 at the slow corner. Paths whose launch and capture part high in a
# tree, and paths from ports, whose capture clock shares nothing with their launch, read hold at the
# slow corner up to 37 ps worse at sign-off than in the flow (record 29).

# Clock cells above the leaf buffers of the trees grown from the given clock ports: buffers and
# inverters that drive no register, SRAM or partition directly. The walk stops at clock gates.
proc aged_clock_cells {ports} {
  set cells {}
  foreach port $ports {
    set todo [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $todo] > 0} {
      set todo [lassign $todo net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          continue
        }
        set out [[$inst getFirstOutput] getNet]
        if {$out eq "NULL"} {
          continue
        }
        set drives_leaf 0
        foreach load [$out getITerms] {
          set master [[$load getInst] getMaster]
          if {[$load isOutputSignal] || [regexp {^(BUF|INV|HB|ICG)} [$master getName]]} {
            continue
          }
          set drives_leaf 1
        }
        if {!$drives_leaf} {
          lappend cells [$inst getName]
        }
        lappend todo $out
      }
    }
  }
  return $cells
}

# Clock pins of the registers that capture from an input port other than a clock's, leaving out scan
# enable, which reaches every scan flop and is held at 0 in the functional mode, and the pins of
# partitions and SRAMs
proc port_capture_clock_pins {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }
  set clocks {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] == 0
        || [get_property $pin lib_pin_name] eq "SE"
        || [regexp {^(pcbf_part|fake)} [get_property $cell ref_name]]} {
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
      lappend clocks $clock_pin
    }
  }
  return [lsort -unique $clocks]
}

# A repair command run with PORT_HOLD_EXTRA ps more hold margin on the registers that capture from
# input ports, as hold uncertainty on their clock pins over the clocks' own (HOLD_UNCERTAINTY)
proc with_port_hold_margin {args} {
  set pins {}
  if {[info exists ::env(PORT_HOLD_EXTRA)]} {
    set pins [port_capture_clock_pins]
    utl::report "hold_classes: [llength $pins] registers capture from input ports, hold margin\
      [expr {$::env(HOLD_SLACK_MARGIN) + $::env(PORT_HOLD_EXTRA)}] ps"
    set_clock_uncertainty -hold [expr {$::env(HOLD_UNCERTAINTY) + $::env(PORT_HOLD_EXTRA)}] $pins
  }
  uplevel 1 $args
  if {[llength $pins] > 0} {
    unset_clock_uncertainty -hold $pins
  }
}
