# After the tree (POST_CTS_TCL): SRAM clock pins back on, constraints again, timing repair

set block [ord::get_db_block]

# Leaf nets of the tree grown from a net. The walk passes the tree's buffers and inverters and stops
# at clock gates, whose branches are clocks of their own.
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
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend todo [$out getNet]
          }
        }
      } elseif {![string match ICG* [[$inst getMaster] getName]]} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Nearest leaf for each SRAM clock pin, by the distance to the leaf's closest pin
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf [tree_leaves [$block findNet $net_name]] {
    foreach other [$leaf getITerms] {
      lassign [$other getAvgXY] found ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  $iterm connect $best
  puts [format "cts_repair: %s/%s on %s, %.1f um from its nearest pin" $inst_name $pin_name [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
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

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
