# Repair at global route (PRE_DETAIL_ROUTE_TCL), in place of the global route stage's own
#
# It runs here, on the guides in the database, since the clock-layer hook of the global route stage
# leaves that session with the clock nets' routes only (SKIP_INCREMENTAL_REPAIR there).

if {![grt::have_routes]} {
  error "grt_repair: no global routes in the database"
}
# Layers and adjustment of the global route stage, for the incremental routes
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]

estimate_parasitics -global_routing
report_parasitic_annotation
report_worst_slack -max
report_worst_slack -min

# Long nets first, with a margin of their own: sign-off reads their slew up to 1.3 times the estimate
# at global route, where other nets read within a few ps (LONG_NET_LENGTH in um, on the cell pins' box).
# The other nets are held as dont_touch for that pass, then all nets are repaired with SLEW_MARGIN.
if {[info exists ::env(LONG_NET_SLEW_MARGIN)]} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {$::env(LONG_NET_LENGTH) * $dbu}]
  set held {}
  set long 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 1} {
      set xs [lsort -integer $xs]
      set ys [lsort -integer $ys]
      set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
      if {$span >= $reach} {
        incr long
        continue
      }
    }
    $net setDoNotTouch 1
    lappend held $net
  }
  utl::report "grt_repair: $long nets of $::env(LONG_NET_LENGTH) um and more repaired first, at $::env(LONG_NET_SLEW_MARGIN)%"
  set margin $::env(SLEW_MARGIN)
  set ::env(SLEW_MARGIN) $::env(LONG_NET_SLEW_MARGIN)
  repair_design_helper
  set ::env(SLEW_MARGIN) $margin
  foreach net $held {
    $net setDoNotTouch 0
  }
}
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
# The kit's hold cells for hold repair only, after repair_design has taken its buffer list
if {[info exists ::env(HOLD_BUFFER_CELLS)]} {
  unset_dont_use $::env(HOLD_BUFFER_CELLS)
}
if {[info exists ::env(GRT_HOLD_SLACK_MARGIN)]} {
  set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)
}
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_parasitic_annotation
report_worst_slack -max
report_worst_slack -min
report_tns

# The repaired database ahead of detailed routing, where the repair is judged
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_repaired.odb
