# Finishing of pcbf_top

# Net names apart from instance names, an ECO for hold and for the long wires past u_part1
# (final_eco.tcl), then the partition's threshold-swap ECO (vt_swap.tcl) on the extracted wires, for
# the hold, setup and slew that sign-off read short on top-final-3 (top-signoff-2). Its targets are
# the partition's.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final.tcl

# Hold that the ECO's repair and delay stages aim for (ps), as the threshold swaps do
export FINAL_ECO_HOLD_MARGIN = 5

# After repair at global route, the nets whose pins lie more than 120 um apart are those that
# cross the margin under u_part1, where no buffer can stand (5 nets of about 172 um on top-final-5;
# the next longest span is 88.5 um)
export LONG_WIRE_SPAN = 120

# The swaps aim 25 ps over setup. The port budgets here count from the reference registers that
# write_sdc froze after the tree, and on the clean build of record 26 sign-off's own choice at SS
# lay 19.9 ps later, so that m_axis_tready's paths read +5.4 ps here and -14.5 ps in sign-off
# (top-signoff-8). This stands in for timing the final stage from sign-off's registers.
export VT_SWAP_SETUP_TARGET = 25
export VT_SWAP_HOLD_TARGET = 5
export VT_SWAP_BRANCH_HOLD = 5
export VT_SWAP_SLEW_TARGET = 85

# Clock branch swaps keep the registers on port paths within 40 ps of their clock's mean, 10 ps
# under sign-off's limit: the capture branches swapped on top-final-5 left one 54.1 ps early in
# top-signoff-5 (48.2 ps on the ECO's own timing)
export VT_SWAP_PORT_SKEW = 40

# The partition's layout, merged into the top's GDS
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/6_final.gds
