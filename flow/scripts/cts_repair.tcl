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
# A level's own hook ahead of this one may have given SRAMs buffers already (the top's)
if {![info exists sram_buffers]} {
  set sram_buffers {}
}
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
  lappend sram_buffers [list $buffer $inst_name $pin_name]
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

# A level may give its trees' upper clock cells the aged derate, as sign-off does at SS, so that
# paths whose launch and capture part high in a tree are repaired for it (hold_classes.tcl)
if {[info exists ::env(AGED_CLOCK_PORTS)]} {
  source $::env(SCRIPTS)/hold_classes.tcl
  set aged [aged_clock_cells $::env(AGED_CLOCK_PORTS)]
  puts "cts_repair: [llength $aged] upper clock cells take the aged derate"
  set_timing_derate -late -cell_delay 1.124 [get_cells $aged]
}

# Each SRAM's clock buffer then climbs its tree a level at a time, until the SRAM's clock arrives
# SRAM_CLOCK_LEAD ps before the earliest register that launches into its inputs, at the fast corner.
# The SRAMs' 50 ps of hold and the 8 ps of uncertainty are then covered by the registers' own
# clock-to-output and the logic behind it, where two levels above the leaf left each input about
# five BUFx2 (record 29). The lead costs setup into the inputs, which had about 600 ps of slack at SS
# in release 1.1, and hold out of the outputs, behind a clock-to-output of about 196 ps at FF.
proc sram_clock_pin {inst_name pin_name} {
  set pin [get_pins -quiet -of_objects [get_cells -quiet $inst_name] -filter "lib_pin_name == $pin_name"]
  if {[llength $pin] != 1} {
    error "cts_repair: no single pin $pin_name on $inst_name"
  }
  return $pin
}

# The climb stops below the net that the clock port drives, whose load is the port's.
# A buffer that climbs to a net whose driver lies more than SRAM_CLOCK_STEP um from its SRAM moves
# beside that driver and drives a chain of repeaters, at most a step apart, the last beside the SRAM.
# With the last a step short of its SRAM, part-final-9's bank 2 read 102 ps of clock slew at the pin. The tree's upper
# net then carries one more input pin. Left beside its SRAM, a buffer fed from an upper net loaded it
# with a wire across the partition and clocked the register tree below it up to 60 ps after the
# gated branches at SS (trial part-grt-21); one buffer beside the driver driving the whole wire
# clocked the far banks up to 120 ps late (trial part-cts-22).
proc sram_branch {buffer net home sram_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name [$buffer getName]
  set output [$buffer findITerm Y]
  foreach inst [$block getInsts] {
    if {[string match ${name}_repeater_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach old [$block getNets] {
    if {[string match ${name}_stage_* [$old getName]]} {
      odb::dbNet_destroy $old
    }
  }
  $output disconnect
  lassign $home hx hy
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set step [expr {$::env(SRAM_CLOCK_STEP) * $dbu}]
  if {$driver eq ""} {
    set distance 0
  } else {
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $hx) + abs($dy - $hy)}]
  }
  if {$distance <= $step} {
    $buffer setLocation $hx $hy
    $output connect $sram_net
    return 0
  }
  set count [expr {int(ceil(double($distance) / $step))}]
  $buffer setLocation [expr {$dx + 2 * $dbu}] $dy
  set previous $output
  for {set k 1} {$k <= $count} {incr k} {
    set stage [odb::dbNet_create $block ${name}_stage_$k]
    $stage setSigType CLOCK
    $previous connect $stage
    set repeater [odb::dbInst_create $block [$buffer getMaster] ${name}_repeater_$k]
    set x [expr {$dx + ($hx - $dx) * double($k) / $count}]
    set y [expr {$dy + ($hy - $dy) * double($k) / $count}]
    $repeater setLocation [expr {int($x)}] [expr {int($y)}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $stage
    set previous [$repeater findITerm Y]
  }
  $previous connect $sram_net
  return $count
}

if {[info exists ::env(SRAM_CLOCK_LEAD)] && [llength $sram_buffers] > 0} {
  estimate_parasitics -placement
  foreach entry $sram_buffers {
    lassign $entry buffer inst_name pin_name
    set clock_pin [sram_clock_pin $inst_name $pin_name]
    set data {}
    foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"] {
      if {![get_property $pin is_clock]} {
        lappend data $pin
      }
    }
    set launch ""
    foreach start [get_fanin -to $data -startpoints_only -flat] {
      if {[get_property $start is_register_clock]} {
        set arrival [get_property $start arrival_min_rise]
        if {$launch eq "" || $arrival < $launch} {
          set launch $arrival
        }
      }
    }
    if {$launch eq ""} {
      error "cts_repair: no register launches into $inst_name"
    }
    set target [expr {$launch - $::env(SRAM_CLOCK_LEAD)}]
    set home [$buffer getLocation]
    set sram_net [[$buffer findITerm Y] getNet]
    set repeaters 0
    set levels 0
    while {[get_property $clock_pin arrival_min_rise] > $target} {
      set input [$buffer findITerm A]
      set parent [tree_parent [$input getNet]]
      if {$parent eq "" || [tree_parent $parent] eq ""} {
        break
      }
      $input disconnect
      $input connect $parent
      set repeaters [sram_branch $buffer $parent $home $sram_net]
      incr levels
      estimate_parasitics -placement
    }
    set arrival [get_property $clock_pin arrival_min_rise]
    puts [format "cts_repair: %s/%s %d levels up, from %s, %d repeaters, clock %.1f ps, earliest launch %.1f ps, lead %.1f ps" \
      $inst_name $pin_name $levels [[[$buffer findITerm A] getNet] getName] $repeaters $arrival $launch \
      [expr {$launch - $arrival}]]
    if {$arrival > $target} {
      utl::warn FLW 1 "cts_repair: $inst_name/$pin_name reaches the root short of its lead"
    }
  }
}

# Hold repair may use the kit's hold cells, which the dont-use list bars from synthesis, placement,
# the tree and repair_design with the rest of the xp cells. They are set free here, after the tree
# builder and repair_design have taken their buffer lists.
if {[info exists ::env(HOLD_BUFFER_CELLS)]} {
  unset_dont_use $::env(HOLD_BUFFER_CELLS)
}

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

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
