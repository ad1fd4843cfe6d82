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

# The swaps aim 25 ps over setup. The final stage times the port budgets from the reference
# registers that write_sdc froze after the tree (u_out_stream/m_axis_tdata[0] for clk), and sign-off
# chooses its own on the finished layout (u_ingest/input_data[113] at SS on the clean build of
# record 26). There the swaps left +5.4 ps on the flow's timing and sign-off read -14.5 ps on
# m_axis_tready's paths (top-signoff-8), so the target is 20 ps higher.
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
