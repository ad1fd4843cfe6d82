# After the tree (POST_CTS_TCL): SRAM clock pins back on buffers of their own, constraints again,
# timing repair

set block [ord::get_db_block]

# Leaf nets of the tree grown from a net. The walk passes the tree's buffers, inverters and dummy
# loads (CKINV), and stops at clock gates, whose branches are clocks of their own. Counted as a sink,
# a dummy load made an upper net of the tree a leaf, and a bank hung below it was clocked 200 ps
# before its registers.
proc tree_leaves {root} {
  set leaves {}
  set todo [list $root]
  while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend todo [$out getNet]
          }
        }
      } elseif {![regexp {^(ICG|fake)} [[$inst getMaster] getName]]} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Leaves of each tree, found before any SRAM joins one
set leaves {}
foreach entry $::macro_clock_pins {
  set net_name [lindex $entry 2]
  if {![dict exists $leaves $net_name]} {
    dict set leaves $net_name [tree_leaves [$block findNet $net_name]]
  }
}

# Driver of a net, if a buffer of the tree, and the net at its input
proc tree_parent {net} {
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[$driver getMaster] getName]]} {
      return [[$driver findITerm A] getNet]
    }
  }
  return ""
}

# Each SRAM clock pin gets a buffer of its own beside it. Hung on a net of the tree directly, the
# SRAMs' 25 fF pins and their wires took the clock slew of those nets to 194 ps at SS, and their
# delay spread the port registers' arrivals by 80 ps (runs/16-part-signoff.rst). The buffer is fed
# from the net two levels above the SRAM's nearest leaf, so that the SRAM is clocked about a buffer's
# delay before the registers around it, which takes much of its inputs' 50 ps of hold.
if {[llength $::macro_clock_pins] > 0} {
  set sram_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
}
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set sram [$block findInst $inst_name]
  set iterm [$sram findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $net_name] {
    foreach other [$leaf getITerms] {
      lassign [$other getAvgXY] found ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "cts_repair: no leaf of $net_name found for $inst_name"
  }
  set source $best
  foreach level {1 2} {
    set parent [tree_parent $source]
    if {$parent ne ""} {
      set source $parent
    }
  }

  # Beside the pin, outside the SRAM and its halo; detailed placement legalizes it
  set outline [$sram getBBox]
  if {$x - [$outline xMin] < [$outline xMax] - $x} {
    set bx [expr {[$outline xMin] - 3 * $dbu}]
  } else {
    set bx [expr {[$outline xMax] + 3 * $dbu}]
  }
  set buffer [odb::dbInst_create $block $sram_master clock_sram_$index]
  $buffer setLocation $bx $y
  $buffer setPlacementStatus PLACED
  set clock [odb::dbNet_create $block clock_sram_${index}_net]
  $clock setSigType CLOCK
  incr index
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $clock
  $iterm connect $clock
  puts [format "cts_repair: %s/%s on its own buffer %s, fed from %s, leaf %s %.1f um from the pin" \
    $inst_name $pin_name [$buffer getName] [$source getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}

# Constraints again with the tree built, so that the port budgets count from the clock's arrival
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# The flow leaves scan enable free so that repair sees the hold of the shift paths. Its setup at the
# functional period is no path of either sign-off mode: func holds scan_en at 0 by case analysis,
# and shift is timed at 10 ns. So setup from it is not repaired here.
if {[info exists ::env(SCAN_ENABLE_FREE)]} {
  set_false_path -setup -from [get_ports scan_en]
}

# The flow times both corners in one session, so the aged late derate on cells would also apply to
# the fast corner, and hold repair would pad every short path for ageing that sign-off does not
# apply there. Clock paths take the unaged derate in the flow, and the setup margin covers what
# that leaves out at the slow corner, about 0.074 of a clock path's divergent part.
set_timing_derate -late -clock -cell_delay 1.05

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Clock-path slew, before timing repair sees the new arrivals
source $::env(SCRIPTS)/clock_slew_repair.tcl

# Hold needs more buffers than the default ceiling of 20% of the instances: the banks' inputs want
# 50 ps each, and the ports' hold counts from a budget of 0
repair_timing_helper -max_buffer_percent 30
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
