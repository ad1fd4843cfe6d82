# Finishing of pcbf_top

# Net names apart from instance names, then the partition's threshold-swap ECO (vt_swap.tcl) on the
# extracted wires, for the hold, setup and slew that sign-off read short on top-final-3
# (top-signoff-2). Its targets are the partition's.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final.tcl
export VT_SWAP_SETUP_TARGET = 5
export VT_SWAP_HOLD_TARGET = 5
export VT_SWAP_BRANCH_HOLD = 5
export VT_SWAP_SLEW_TARGET = 85

# The partition's layout, merged into the top's GDS
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/6_final.gds
