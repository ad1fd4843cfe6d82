# Clock trees of pcbf_top

# Clock wires estimated on M6, and non-leaf clock nets routed on M6-M7. The global router keeps leaf
# nets on the signal layers.
export LAYER_PARASITICS_FILE = $(SCRIPTS)/layer_rc.tcl
export CLOCK_WIRE_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M6

# The tree builder serves the top's own registers. Counting the partitions' insertion delay, it
# delayed them by chains of up to 15 buffers (runs/13-top-clock-tree.rst), so the partitions leave
# the net before it runs and get a trunk of their own after it.
# Clock gates, which the tree builder takes for macros, are clustered within 30 um as registers
# are: with its default of 92 um, the partition's gate tree reached leaf buffers up to 99 um from
# their driver, whose inputs then read up to 80 ps of slew at SS.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 20 \
  -sink_clustering_max_diameter 30 -buf_list BUFx12_ASAP7_75t_L -no_insertion_delay \
  -macro_clustering_size 4 -macro_clustering_max_diameter 30

# One BUFx12 on the tree's spine drove 16 leaf buffers in the hub column over 216 um, at 125 to
# 203 ps of slew on global-route estimates. With a buffer every 60 um along the branches as well
# (-distance_between_buffers 60), the leaf buffers' inputs there still read 262 to 305 ps in sign-off
# (top-signoff-2), so nets of the register trees whose farthest load lies more than this (um) from
# the driver are now split after the tree instead (clock_split.tcl). On the placed partition's views,
# 45 um left 5 clock pins over 60 ps on the tree stage's estimates, all on leaf nets into the output
# buffer's clock gates, where 70 um left 16, mostly leaf buffers' inputs in the hub column.
export CLOCK_SPLIT_LENGTH = 45

# Clock gates of more than 32 registers split into clones, the partitions' clock pins off the net,
# and the corner turn's SRAMs joined to the register tree after it is built
export PRE_CTS_TCL = $(TOP_FLOW)/cts_prepare.tcl
export CLOCK_GATE_GROUP = 32

# Trunk up the vertical channel, a strong buffer every 60 um, and delay buffers at its root and at
# the s_axil_aclk pin. The partition's clock latency is read from its slow timing view.
export CLOCK_TRUNK_CELL = BUFx12_ASAP7_75t_L
export CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_L
export CLOCK_TRUNK_STEP = 60
export PARTITION_SLOW_VIEW = $(PARTITION_VIEWS)/pcbf_part_slow.lib

# The partitions' clock pins lie 20 ps after the point that balances them with the top's registers
# that talk to them. The top's port budgets count from the mean clock arrival at all its registers,
# about 445 ps after the partitions' pins at SS, and the scan links from the south edge into u_part0
# (140 um up the channel) missed setup there by up to 10.6 ps in top-signoff-9, where the paths out
# of the partitions had 133.7 ps of setup to spare and those into them 32.4 ps of hold at FF
# (runs/27-port-reference.rst). Later pins give the links into the partitions that much more setup,
# and those out of them that much more hold.
export PARTITION_CLOCK_LATE = 20

# Port registers more than this (ps) ahead of their clock's mean get delay stages. Sign-off allows
# 50 ps on its own extraction, so the flow aims well inside that on its estimate. At 10 ps the 133
# input registers of the sample stream, 11 to 13 ps early, each got a stage and ended as late.
export PORT_SKEW_LIMIT = 20

# Repair after the constraints are read again with the tree built
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/cts_repair.tcl
export TIMING_SDC = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 5

# Hold margin for the partitions' views, whose arcs flat timing reads a few ps worse
export HOLD_SLACK_MARGIN = 5

# Clock-path slew (clock_slew_repair.tcl), on the flow's estimate, which read the partition's worst
# clock pin 87.4 ps where the routed tree read 79.8: drivers of loads over the target (ps) are sized
# up in these steps, and loads still over at the last step go on repeaters halfway from their
# driver, grouped within 15 um. The SDC allows 60 ps.
export CLOCK_SLEW_TARGET = 45
export CLOCK_SLEW_CELL = BUFx12_ASAP7_75t_L
export CLOCK_SLEW_GROUP = 15
export CLOCK_SLEW_SHARE = 0.5
export CLOCK_SLEW_SIZES = BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
