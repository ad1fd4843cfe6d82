# After the routed database is copied to 6_1_fill.odb (POST_DENSITY_FILL_TCL): the long wires past
# u_part1 on their wide M6 rule (long_wires.tcl) and the non-leaf clock nets on the clock layers
# (clock_layers_eco.tcl), routed again in this session of its own, whose database the final report
# and its ECOs then read. The global router starts empty here, so the route of a list of nets
# touches no other net's guides. One detailed route takes both lists, and any violation that it
# leaves stops the stage. The long wires' rule is assigned ahead of this session's first detailed
# route, since a rule assigned later was not applied (runs/31-port-skew.rst).

source $::env(TOP_FLOW)/fastroute.tcl
source $::env(SCRIPTS)/eco_route.tcl
source $::env(TOP_FLOW)/long_wires.tcl
source $::env(TOP_FLOW)/clock_layers_eco.tcl
if {[llength $::long_wires] > 0 || [llength $chosen] > 0} {
  set violations [eco_detailed_route $::env(REPORTS_DIR)/fill_eco_drc.rpt fill]
  if {$violations > 0} {
    error "fill: $violations detailed routing violations remain"
  }
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
