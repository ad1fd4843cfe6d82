# After the routed database is copied to 6_1_fill.odb (POST_DENSITY_FILL_TCL): the non-leaf clock
# nets routed again on the clock layers, in this session of its own, whose database the final
# report and its ECOs then read. The global router starts empty here, so the route of a list of nets
# touches no other net's guides.

source $::env(TOP_FLOW)/fastroute.tcl
source $::env(TOP_FLOW)/clock_layers_eco.tcl
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
