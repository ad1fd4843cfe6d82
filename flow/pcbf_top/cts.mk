# Clock trees of pcbf_top

# Clock wires estimated on M6, and non-leaf clock nets routed on M6-M7. The global router keeps leaf
# nets on the signal layers.
export LAYER_PARASITICS_FILE = $(SCRIPTS)/layer_rc.tcl
export CLOCK_WIRE_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M6

# First pass: the partitions count as plain sinks. Counting their views' insertion delay, the tree
# builder delayed the top's registers by chains of up to 15 buffers (runs/13-top-clock-tree.rst).
# The hand-built trunk that balances them is not written yet.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 20 \
  -sink_clustering_max_diameter 30 -buf_list BUFx12_ASAP7_75t_L -no_insertion_delay

# Clock gates of more than 32 registers split into clones, and the corner turn's SRAMs joined to the
# register tree after it is built
export PRE_CTS_TCL = $(SCRIPTS)/cts_prepare.tcl
export CLOCK_GATE_GROUP = 32

# Repair after the constraints are read again with the tree built
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SCRIPTS)/cts_repair.tcl
export TIMING_SDC = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 5

# First pass: no hold repair, by a margin that no path reaches. With the trees unbalanced, hold
# repair ran into the resizer's buffer ceiling and stopped the stage, so hold is left for sign-off
# to count.
export HOLD_SLACK_MARGIN = -10000


