# Finishing of pcbf_part

# Timing ECO on the routed partition ahead of the final report, with sign-off's derates on the
# extracted wires: cells of paths short of the setup target go from LVT to SLVT, and the clock cells
# of a failing path's launching register too where that gains setup; then cells of paths short of
# the hold target go from SLVT to LVT, and the clock cells of their capturing register to SLVT. The
# hold target leaves the few ps by which flat timing at the top reads a partition's hold worse than
# the partition alone. A hold ECO with buffers and incremental routing was tried and dropped: its
# detailed routing reached 520,994 violations a third into its first pass.
export PRE_FINAL_REPORT_TCL = $(SCRIPTS)/vt_swap.tcl
export VT_SWAP_SETUP_TARGET = 5
export VT_SWAP_HOLD_TARGET = 5
export VT_SWAP_BRANCH_HOLD = 5

# Data pins over this slew (ps) on the extracted wires get an SLVT driver. Repair at global route
# with a 20% margin left 4 pins at 106.1 ps in sign-off (part-signoff-4), in the banks' read path.
export VT_SWAP_SLEW_TARGET = 85
