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
source $::env(SCRIPTS)/hold_classes.tcl
if {[info exists ::env(AGED_CLOCK_PORTS)]} {
  set aged [aged_clock_cells $::env(AGED_CLOCK_PORTS)]
  puts "grt_repair: [llength $aged] upper clock cells take the aged derate"
  set_timing_derate -late -cell_delay 1.124 [get_cells $aged]
}

estimate_parasitics -global_routing
report_parasitic_annotation
report_worst_slack -max
report_worst_slack -min

source $::env(SCRIPTS)/long_nets.tcl
repair_long_nets_first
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
with_port_hold_margin repair_timing_helper
# Paths whose setup slack is less than the hold cell's delay, with BUFx2
if {[info exists ::env(HOLD_BUFFER_CELLS)]} {
  set_dont_use $::env(HOLD_BUFFER_CELLS)
  with_port_hold_margin repair_timing_helper -hold
}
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
