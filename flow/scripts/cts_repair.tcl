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

# Nearest leaf for each SRAM clock pin, by the distance to the leaf's closest pin
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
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

  # One level above the leaf, so that the SRAM is clocked a buffer's delay before the registers
  # around it, which takes much of its inputs' 50 ps of hold
  set net $best
  foreach other [$best getITerms] {
    set driver [$other getInst]
    if {[$other isOutputSignal] && [regexp {^BUF} [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
    }
  }
  $iterm connect $net
  puts [format "cts_repair: %s/%s on %s, above leaf %s %.1f um from its nearest pin" $inst_name $pin_name \
    [$net getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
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
