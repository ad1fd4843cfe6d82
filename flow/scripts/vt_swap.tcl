# Timing ECO on the routed block by threshold swap (PRE_FINAL_REPORT_TCL)
#
# Cells on paths that miss setup at the slow corner, on the extracted wires, are swapped from LVT
# to SLVT, and cells on paths short of hold from SLVT to LVT. The two flavours share footprint and
# pins, so the routing stands and only the GDS changes. The flow times clock cells with the unaged
# derate and leaves a setup margin for the rest (cts_repair.tcl); here clock cells take the aged
# derate at the slow corner, as at sign-off, and the unaged one at the fast corner. A swap for setup
# that leaves hold below its target is undone, and the other way round. The flow's derate is set
# again at the end. Hooks are sourced inside a procedure, so the derates are global.

set target_setup $::env(VT_SWAP_SETUP_TARGET)
set target_hold $::env(VT_SWAP_HOLD_TARGET)

# Hold that a clock branch swap may leave, for the hold swaps below to mend
set branch_hold $target_hold
if {[info exists ::env(VT_SWAP_BRANCH_HOLD)]} {
  set branch_hold $::env(VT_SWAP_BRANCH_HOLD)
}
set ::aged_clock_derate 1.124
set ::flow_clock_derate 1.05

# Extracted wires for each corner, from a session of its own on the stage's input database, since
# extraction in this session drops the detailed router's patches from the database that ORFS then
# writes. The swaps change no wire, so the SPEF holds for every round.
set spef $::env(RESULTS_DIR)/vt_swap.spef
file delete $spef
# A hook ahead of this one that renames nets gives its database as VT_SWAP_SOURCE_ODB
if {[info exists ::env(VT_SWAP_SOURCE_ODB)]} {
  set ::env(EXTRACT_ODB) $::env(VT_SWAP_SOURCE_ODB)
} else {
  set ::env(EXTRACT_ODB) $::env(RESULTS_DIR)/6_1_fill.odb
}
set ::env(EXTRACT_SPEF) $spef
exec openroad -no_splash -threads 1 -exit $::env(SCRIPTS)/extract_spef.tcl \
  >@ stdout 2>@ stderr
if {![file exists $spef]} {
  error "vt_swap: extraction wrote no $spef"
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

# Clock cells' late derate of a corner at sign-off: aged at the slow corner only
proc vt_swap_derate {corner} {
  if {$corner eq "slow"} {
    set_timing_derate -late -clock -cell_delay $::aged_clock_derate
  } else {
    set_timing_derate -late -clock -cell_delay $::flow_clock_derate
  }
}

proc vt_swap_report {label} {
  vt_swap_derate slow
  set setup [sta::worst_slack -corner slow -max]
  set hold_slow [sta::worst_slack -corner slow -min]
  vt_swap_derate fast
  set hold_fast [sta::worst_slack -corner fast -min]
  utl::report [format "vt_swap: %s: setup %.1f ps, hold %.1f ps slow, %.1f ps fast" \
    $label $setup $hold_slow $hold_fast]
  return [list $setup [expr {min($hold_slow, $hold_fast)}]]
}

# Twin of a cell in the other flavour (SLVT for LVT, or LVT for SLVT when slower), if the cell is
# on the data path or clocks are allowed
proc vt_swap_twin {inst {clock 0} {slower 0}} {
  set master [get_name [get_lib_cells -of_objects $inst]]
  set from [expr {$slower ? "SL" : "L"}]
  set to [expr {$slower ? "L" : "SL"}]
  if {![regexp "^(.*)_ASAP7_75t_${from}\$" $master all base]} {
    return ""
  }
  foreach iterm [expr {$clock ? {} : [[sta::sta_to_db_inst $inst] getITerms]}] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set twin [get_lib_cells -quiet */${base}_ASAP7_75t_${to}]
  if {[llength $twin] == 0} {
    return ""
  }
  return [get_name [lindex $twin 0]]
}

lassign [vt_swap_report "before"] setup hold
set swapped {}
set refused {}

# Data pins over the slew target at the slow corner, on the extracted wires: the net's driver goes
# from LVT to SLVT, whose output edges are faster on the same footprint. The target lies under the
# limit by the difference between this extraction and sign-off's, which has not been measured on
# these nets. These swaps stay, whatever the hold rounds below find; clock nets are left alone.
if {[info exists ::env(VT_SWAP_SLEW_TARGET)]} {
  set slew_target $::env(VT_SWAP_SLEW_TARGET)
  vt_swap_derate slow
  set slew_pins 0
  set slew_drivers {}
  foreach pin [get_pins -hierarchical -filter "direction == input" *] {
    if {[get_property $pin slew_max] <= $slew_target} {
      continue
    }
    incr slew_pins
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] \
                      -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      set name [get_full_name $inst]
      if {[dict exists $slew_drivers $name]} {
        continue
      }
      set twin [vt_swap_twin $inst]
      if {$twin ne ""} {
        dict set slew_drivers $name [list [get_name [get_lib_cells -of_objects $inst]] $twin]
      } else {
        utl::report "vt_swap: slew [get_full_name $pin] [format %.1f [get_property $pin slew_max]] ps,\
          driver $name has no faster twin"
      }
    }
  }
  dict for {name masters} $slew_drivers {
    replace_cell [get_cells $name] [lindex $masters 1]
  }
  set swapped [dict merge $swapped $slew_drivers]
  set slew_left 0
  foreach pin [get_pins -hierarchical -filter "direction == input" *] {
    if {[get_property $pin slew_max] > $slew_target} {
      incr slew_left
      utl::report "vt_swap: slew left [get_full_name $pin] [format %.1f [get_property $pin slew_max]] ps"
    }
  }
  utl::report "vt_swap: $slew_pins input pins over $slew_target ps, [dict size $slew_drivers]\
    drivers swapped, $slew_left pins still over"
  lassign [vt_swap_report "slew drivers swapped"] setup hold
}
for {set round 1} {$round <= 10 && $setup < $target_setup} {incr round} {
  vt_swap_derate slow
  set candidates {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
                  -endpoint_path_count 1 -slack_max $target_setup] {
    foreach point [get_property $path points] {
      set inst [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $inst] == 0} {
        continue
      }
      set name [get_full_name $inst]
      if {[dict exists $candidates $name] || [dict exists $swapped $name]
          || [dict exists $refused $name]} {
        continue
      }
      set twin [vt_swap_twin $inst]
      if {$twin ne ""} {
        dict set candidates $name [list [get_name [get_lib_cells -of_objects $inst]] $twin]
      }
    }
  }
  if {[dict size $candidates] == 0} {
    utl::report "vt_swap: round $round: no LVT cell left on the failing paths"
    break
  }
  dict for {name masters} $candidates {
    replace_cell [get_cells $name] [lindex $masters 1]
  }

  # Swaps on paths that miss the hold target at either corner are undone
  set undone 0
  foreach corner {slow fast} {
    vt_swap_derate $corner
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 500 \
                    -endpoint_path_count 1 -slack_max $target_hold] {
      foreach point [get_property $path points] {
        set inst [get_cells -quiet -of_objects [get_property $point pin]]
        if {[llength $inst] == 0} {
          continue
        }
        set name [get_full_name $inst]
        if {[dict exists $candidates $name]} {
          replace_cell [get_cells $name] [lindex [dict get $candidates $name] 0]
          dict unset candidates $name
          dict set refused $name 1
          incr undone
        }
      }
    }
  }
  set swapped [dict merge $swapped $candidates]
  set label "round $round, [dict size $candidates] swapped, $undone undone for hold"
  lassign [vt_swap_report $label] setup hold
  if {[dict size $candidates] == 0} {
    break
  }
}
# Clock cells from a register's clock pin up to the clock port, nearest first
proc vt_swap_clock_chain {inst} {
  set chain {}
  set iterm [[sta::sta_to_db_inst $inst] findITerm CLK]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend chain [$driver getName]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set iterm [$driver findITerm CLK]
    } else {
      set iterm [$driver findITerm A]
    }
  }
  return $chain
}

# Paths still short: the clock cells that clock only the launching register go to SLVT, so that it
# is clocked earlier. This is kept only if the worst setup slack rises by 1 ps or more and hold
# stays at its target or at the floor that a following hold ECO accepts, since every register on
# that branch moves with it.
# Clock cells of the first short path's register on one side (launch or capture) that the other
# side's register does not share, as a dict of name to masters; cells in tried are left out
proc vt_swap_branch {side corner path_delay target tried_name} {
  upvar $tried_name tried
  vt_swap_derate $corner
  set branch {}
  foreach path [find_timing_paths -path_delay $path_delay -corner $corner -group_path_count 20 \
                  -endpoint_path_count 1 -slack_max $target] {
    set launch [get_cells -quiet -of_objects [get_property $path startpoint]]
    set capture [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {[llength $launch] == 0 || [llength $capture] == 0} {
      continue
    }
    if {$side eq "launch"} {
      set own [vt_swap_clock_chain $launch]
      set shared [vt_swap_clock_chain $capture]
    } else {
      set own [vt_swap_clock_chain $capture]
      set shared [vt_swap_clock_chain $launch]
    }
    foreach name $own {
      if {$name in $shared || [dict exists $tried $name]} {
        continue
      }
      dict set tried $name 1
      set twin [vt_swap_twin [get_cells $name] 1]
      if {$twin ne ""} {
        dict set branch $name [list [get_name [get_lib_cells -of_objects [get_cells $name]]] $twin]
      }
    }
    if {[dict size $branch] > 0} {
      break
    }
  }
  return $branch
}

# Port skew that a clock branch swap may leave (VT_SWAP_PORT_SKEW, ps, optional): the largest
# distance of a register on a port path from its clock's mean over such registers, at the slow
# corner. Sign-off holds those registers within 50 ps of the mean. On top-final-5 the capture
# branches swapped here moved the clk mean 28 ps earlier and left the first flop of scan_in[10]'s
# chain 48.2 ps early on this timing, which sign-off read as 54.1 ps (top-signoff-5), so the limit
# lies some 10 ps under sign-off's. Scan enable is left out, since it reaches every scan flop, and
# so are blocks' clock pins, whose registers lie inside.
set ::port_clock_pins {}
if {[info exists ::env(VT_SWAP_PORT_SKEW)]} {
  source $::env(SCRIPTS)/clock_arrival.tcl
  set port_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} {
      lappend port_inputs $port
    }
  }
  foreach pin [lsort -unique [concat [register_clock_pins $port_inputs from] \
                                [register_clock_pins [all_outputs] to]]] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      dict lappend ::port_clock_pins [get_full_name $clock] $pin
    }
  }
  if {[dict size $::port_clock_pins] == 0} {
    error "vt_swap: no register on a port path"
  }
}

# Largest distance of a port register from its clock's mean (ps), 0 without VT_SWAP_PORT_SKEW
proc vt_swap_port_skew {} {
  vt_swap_derate slow
  set worst 0.0
  dict for {clock pins} $::port_clock_pins {
    set mean [mean_arrival $pins]
    foreach pin $pins {
      set worst [expr {max($worst, abs([get_property $pin arrival_max_rise] - $mean))}]
    }
  }
  return $worst
}

# Whether a branch swap keeps the port registers within VT_SWAP_PORT_SKEW
proc vt_swap_port_skew_kept {} {
  if {![info exists ::env(VT_SWAP_PORT_SKEW)]} {
    return 1
  }
  set skew [vt_swap_port_skew]
  if {$skew > $::env(VT_SWAP_PORT_SKEW)} {
    utl::report [format "vt_swap: port skew %.1f ps, over %s ps" $skew $::env(VT_SWAP_PORT_SKEW)]
    return 0
  }
  return 1
}
if {[dict size $::port_clock_pins] > 0} {
  utl::report [format "vt_swap: port skew before the clock branches %.1f ps" [vt_swap_port_skew]]
}

set branches 0
set tried {}
while {$setup < $target_setup && $branches < 8} {
  set branch [vt_swap_branch launch slow max $target_setup tried]
  if {[dict size $branch] == 0} {
    utl::report "vt_swap: no clock branch left to speed up for setup"
    break
  }
  dict for {name masters} $branch {
    replace_cell [get_cells $name] [lindex $masters 1]
  }
  lassign [vt_swap_report "launch clock branch of [dict size $branch] cells"] new_setup new_hold
  if {$new_setup > $setup + 1.0 && $new_hold >= min($hold, $branch_hold) && [vt_swap_port_skew_kept]} {
    set swapped [dict merge $swapped $branch]
    set setup $new_setup
    set hold $new_hold
    incr branches
  } else {
    dict for {name masters} $branch {
      replace_cell [get_cells $name] [lindex $masters 0]
    }
    lassign [vt_swap_report "clock branch undone"] setup hold
  }
}

# Paths short of the hold target: their SLVT data cells go to LVT, unless setup then falls below
# the target or below where it stood. Cells swapped for setup above stay.
for {set round 1} {$round <= 4 && $hold < $target_hold} {incr round} {
  set candidates {}
  foreach corner {slow fast} {
    vt_swap_derate $corner
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 500 \
                    -endpoint_path_count 1 -slack_max $target_hold] {
      foreach point [get_property $path points] {
        set inst [get_cells -quiet -of_objects [get_property $point pin]]
        if {[llength $inst] == 0} {
          continue
        }
        set name [get_full_name $inst]
        if {[dict exists $candidates $name] || [dict exists $swapped $name]
            || [dict exists $refused $name]} {
          continue
        }
        set twin [vt_swap_twin $inst 0 1]
        if {$twin ne ""} {
          dict set candidates $name [list [get_name [get_lib_cells -of_objects $inst]] $twin]
        }
      }
    }
  }
  if {[dict size $candidates] == 0} {
    utl::report "vt_swap: round $round: no SLVT cell left on the paths short of hold"
    break
  }
  dict for {name masters} $candidates {
    replace_cell [get_cells $name] [lindex $masters 1]
  }

  # Swaps on paths that fall short of setup are undone
  set floor [expr {min($setup, $target_setup)}]
  set undone 0
  vt_swap_derate slow
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 500 \
                  -endpoint_path_count 1 -slack_max $floor] {
    foreach point [get_property $path points] {
      set inst [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $inst] == 0} {
        continue
      }
      set name [get_full_name $inst]
      if {[dict exists $candidates $name]} {
        replace_cell [get_cells $name] [lindex [dict get $candidates $name] 0]
        dict unset candidates $name
        dict set refused $name 1
        incr undone
      }
    }
  }
  set swapped [dict merge $swapped $candidates]
  set label "hold round $round, [dict size $candidates] swapped to LVT, $undone undone for setup"
  lassign [vt_swap_report $label] setup hold
  if {[dict size $candidates] == 0} {
    break
  }
}

# Paths still short of hold: the clock cells that clock only the capturing register go to SLVT,
# so that it is clocked earlier, kept only if the worst hold slack rises by 1 ps or more and setup
# stays at its target or where it stood
set branches 0
foreach corner {slow fast} {
  while {$hold < $target_hold && $branches < 8} {
    set branch [vt_swap_branch capture $corner min $target_hold tried]
    if {[dict size $branch] == 0} {
      break
    }
    dict for {name masters} $branch {
      replace_cell [get_cells $name] [lindex $masters 1]
    }
    lassign [vt_swap_report "capture clock branch of [dict size $branch] cells"] new_setup new_hold
    if {$new_hold > $hold + 1.0 && $new_setup >= min($setup, $target_setup) && [vt_swap_port_skew_kept]} {
      set swapped [dict merge $swapped $branch]
      set setup $new_setup
      set hold $new_hold
      incr branches
    } else {
      dict for {name masters} $branch {
        replace_cell [get_cells $name] [lindex $masters 0]
      }
      lassign [vt_swap_report "clock branch undone"] setup hold
    }
  }
}

if {[dict size $::port_clock_pins] > 0} {
  utl::report [format "vt_swap: port skew at the end %.1f ps" [vt_swap_port_skew]]
}
utl::report "vt_swap: [dict size $swapped] cells swapped"
dict for {name masters} $swapped {
  utl::report "vt_swap: $name [lindex $masters 0] -> [lindex $masters 1]"
}
set_timing_derate -late -clock -cell_delay $::flow_clock_derate
