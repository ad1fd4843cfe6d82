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

repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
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
