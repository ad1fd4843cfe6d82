# Ahead of the final report (PRE_FINAL_REPORT_TCL): net names apart from instance names, then the
# threshold-swap ECO on the extracted wires of that renamed database

source $::env(TOP_FLOW)/net_names.tcl
set ::env(VT_SWAP_SOURCE_ODB) $::env(RESULTS_DIR)/6_1_named.odb
write_db $::env(VT_SWAP_SOURCE_ODB)
source $::env(SCRIPTS)/vt_swap.tcl
