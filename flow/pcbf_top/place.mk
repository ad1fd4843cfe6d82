# Placement of pcbf_top

export PLACE_DENSITY = 0.45

# The top's cells fill a few percent of its rows. With the default steps, global placement diverged
# at the end of one run (its wire length doubled in two iterations), and with routability mode on it
# did not converge at all, so the steps are smaller and that mode is off.
export MAX_PLACE_STEP_COEF = 1.02
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/place.tcl

# The top's own registers: chains 8 to 10 on clk and chain 11 on s_axil_aclk
export SCAN_DOMAINS = clk 8 3 s_axil_aclk 11 1

# Chains 8 and 9 began on gated flops of the output buffer in the foot, 175 um from their pins and
# late on the tree, and scan_in[8] missed hold at SS on global-route estimates. So each chain starts
# and ends at the ungated flops nearest its pins.
export SCAN_ENDS_AT_PINS = 1

# Port buffers to their pins ahead of repair, and supplies of the cells added since the grid
export PRE_RESIZE_TCL = $(SCRIPTS)/port_buffers.tcl
export POST_DETAIL_PLACE_TCL = $(SCRIPTS)/supply_connect.tcl

# The global placer leaves a few cells of the long paths between the hub and the
# centre over the partitions, farther from a row than the legalizer's default reach
# of 27 um. The limit is in um.
export DETAIL_PLACEMENT_ARGS = -max_displacement {100 100}
