# Finishing of pcbf_top

# The long wires past u_part1 on a wide M6 rule (long_wires.tcl) and the non-leaf clock nets on the
# clock layers (clock_layers_eco.tcl), in the fill step's session
export POST_DENSITY_FILL_TCL = $(TOP_FLOW)/fill.tcl

# Net names apart from instance names, an ECO for hold, setup and the long wires past u_part1
# (final_eco.tcl), then the partition's threshold-swap ECO (vt_swap.tcl) on the extracted wires, for
# the hold, setup and slew that sign-off read short on top-final-3 (top-signoff-2).
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final.tcl

# Runs off M6-M7 longer than this (um) send a non-leaf clock net back to the router; shorter pieces
# are the stacks down to the pins
export CLOCK_ECO_RUN_UM = 2

# Port registers more than this (ps) ahead of their clock's mean at either corner, by sign-off's
# measure, get delay stages on their clock pins in the ECO (port_skew.tcl), 15 ps under sign-off's
# limit of 50 ps for the wires that the ECO changes
export FINAL_ECO_PORT_SKEW = 35

# Hold uncertainty over the clock's (ps) at the clock pins of the registers that took those stages,
# in the ECO's hold repair, for the stages' wires that the ECO does not time
export FINAL_ECO_STAGED_HOLD = 8

# Load pins over this slew (ps) at SS, more than FINAL_ECO_SLEW_SPAN (um) from their driver, get a
# buffer halfway in the ECO. The threshold swaps aim for 85 ps on short nets; the next pins on
# top-final-32 read 88.9 ps, on nets of 20 um or less.
export FINAL_ECO_SLEW_TARGET = 90
export FINAL_ECO_SLEW_SPAN = 20

# Hold that the ECO's repair and delay stages aim for (ps), as the threshold swaps do
export FINAL_ECO_HOLD_MARGIN = 5

# After repair at global route, the nets whose pins lie more than 120 um apart are those that
# cross the margin under u_part1, where no buffer can stand (5 nets of about 172 um on top-final-5;
# the next longest span is 88.5 um)
export LONG_WIRE_SPAN = 120

# The ECO's setup repair aims 10 ps over setup at SS with the aged clock derate, and the threshold
# swaps 25 ps, both on port budgets that count from the registers that sign-off's SDC helper chooses
# on the stage's wires (port_reference.tcl). The helper takes one register for both corners loaded
# here, where sign-off takes one a corner, and the extractions differ; the margins are for those
# differences. The swaps' 25 ps was first set on record 26's clean build, before the reference was
# taken again, when the final stage timed the ports from the registers that write_sdc froze after
# the tree, about 20 ps earlier than sign-off's at SS.
export FINAL_ECO_SETUP_MARGIN = 10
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
