# Clock tree of pcbf_part

# Clock wires estimated on M5, where the tree's upper levels are routed. The platform's default of
# 51 ohm/um is more than twice M5's.
export LAYER_PARASITICS_FILE = $(SCRIPTS)/layer_rc.tcl
export CLOCK_WIRE_LAYER = M5

# Non-leaf clock nets on M5-M6. The global router keeps leaf nets on the signal layers.
export MIN_CLK_ROUTING_LAYER = M5

# One strong buffer for every level, and clusters of about 20 flops
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 20 \
  -sink_clustering_max_diameter 30 -buf_list BUFx12_ASAP7_75t_L -macro_clustering_size 4 \
  -macro_clustering_max_diameter 30

# Clock gates of more than 32 registers split into clones, so that no gate is clocked far ahead of
# its registers. The banks and the steering table stay off the tree while it is built, and get a
# buffer of their own near their nearest leaf afterwards. On a macro tree of their own they would be
# clocked well before the flops.
export PRE_CTS_TCL = $(SCRIPTS)/cts_prepare.tcl
export SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export CLOCK_GATE_GROUP = 32

# Repair after the constraints are read again with the tree built, since the port budgets count
# from the clock's mean arrival at the registers
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SCRIPTS)/cts_repair.tcl
export TIMING_SDC = $(SDC_FILE)

# Hold margin for the top, where flat timing reads a partition's hold a few ps worse than alone.
# Setup margin for the unaged clock derate of the flow (cts_repair.tcl)
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 15

# Clock-path slew (clock_slew_repair.tcl), on the flow's estimate, which read the partition's worst
# clock pin 87.4 ps where the routed tree read 79.8: drivers of loads over the target (ps) are sized
# up in these steps, and loads still over at the last step go on repeaters halfway from their
# driver, grouped within 15 um. The SDC allows 60 ps.
export CLOCK_SLEW_TARGET = 45
export CLOCK_SLEW_CELL = BUFx12_ASAP7_75t_L
export CLOCK_SLEW_GROUP = 15
export CLOCK_SLEW_SHARE = 0.5
export CLOCK_SLEW_SIZES = BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
