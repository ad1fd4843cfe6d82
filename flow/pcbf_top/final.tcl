# Ahead of the final report (PRE_FINAL_REPORT_TCL), on the database whose non-leaf clock nets the
# fill step routed again on the clock layers (fill.tcl): net names apart from instance names, the ECO
# for port skew, hold, setup, slew and the long wires past u_part1 on the extracted wires of that
# database, then the threshold-swap ECO on the extracted wires of the result, and the port skew read
# again. The port budgets count from the registers that sign-off would choose, taken again before
# the swaps.

source $::env(TOP_FLOW)/net_names.tcl
set ::env(FINAL_ECO_SOURCE_ODB) $::env(RESULTS_DIR)/6_1_named.odb
write_db $::env(FINAL_ECO_SOURCE_ODB)
source $::env(TOP_FLOW)/final_eco.tcl

# The ECO's new nets are named apart from its new cells, but are checked again all the same
source $::env(TOP_FLOW)/net_names.tcl
set ::env(VT_SWAP_SOURCE_ODB) $::env(RESULTS_DIR)/6_1_eco.odb
write_db $::env(VT_SWAP_SOURCE_ODB)
port_reference_refresh "threshold swaps"
source $::env(SCRIPTS)/vt_swap.tcl

# Port skew by sign-off's measure on the threshold swaps' extracted wires, for the log
port_skew_distances "after the threshold swaps"
