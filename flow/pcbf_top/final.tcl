# Ahead of the final report (PRE_FINAL_REPORT_TCL): net names apart from instance names, the ECO
# for hold and the long wires past u_part1 on the extracted wires of that renamed database, then the
# threshold-swap ECO on the extracted wires of the result

source $::env(TOP_FLOW)/net_names.tcl
set ::env(FINAL_ECO_SOURCE_ODB) $::env(RESULTS_DIR)/6_1_named.odb
write_db $::env(FINAL_ECO_SOURCE_ODB)
source $::env(TOP_FLOW)/final_eco.tcl

# The ECO's new nets are named apart from its new cells, but are checked again all the same
source $::env(TOP_FLOW)/net_names.tcl
set ::env(VT_SWAP_SOURCE_ODB) $::env(RESULTS_DIR)/6_1_eco.odb
write_db $::env(VT_SWAP_SOURCE_ODB)
source $::env(SCRIPTS)/vt_swap.tcl
