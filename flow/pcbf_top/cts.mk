# Clock trees of pcbf_top

# Clock wires estimated on M6, and non-leaf clock nets routed on M6-M7. The global router keeps leaf
# nets on the signal layers.
export LAYER_PARASITICS_FILE = $(SCRIPTS)/layer_rc.tcl
export CLOCK_WIRE_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M6

# The partitions are sinks whose timing views give their clock insertion delay, which the tree
# builder subtracts, so that their registers are clocked with the top's
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 30

# Clock gates of more than 32 registers split into clones, and the corner turn's SRAMs joined to the
# register tree after it is built
export PRE_CTS_TCL = $(SCRIPTS)/cts_prepare.tcl
export CLOCK_GATE_GROUP = 32

# Repair after the constraints are read again with the tree built
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SCRIPTS)/cts_repair.tcl
export TIMING_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 5
