# Clock tree of pcbf_part

# Clock wires estimated on M5, where the tree's upper levels are routed. The platform's default of
# 51 ohm/um is more than twice M5's.
export LAYER_PARASITICS_FILE = $(SCRIPTS)/layer_rc.tcl
export CLOCK_WIRE_LAYER = M5

# Non-leaf clock nets on M5-M6. The global router keeps leaf nets on the signal layers.
export MIN_CLK_ROUTING_LAYER = M5

# One strong buffer for every level, and clusters of about 20 flops
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 30

# Clock gates of more than 32 registers split into clones, so that no gate is clocked far ahead of
# its registers. The banks and the steering table stay off the tree while it is built, and get a
# buffer of their own near their nearest leaf afterwards. On a macro tree of their own they would be
# clocked well before the flops.
export PRE_CTS_TCL = $(SCRIPTS)/cts_prepare.tcl
export SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export CLOCK_GATE_GROUP = 32

# Each SRAM clocked this many ps before the earliest register that launches into it, at the fast
# corner (cts_repair.tcl): the SRAMs' 50 ps of hold and 8 ps of uncertainty, less a register's
# clock-to-output of about 27 ps and the inverter or gate behind it, with 10 ps to spare
export SRAM_CLOCK_LEAD = 40
# A climbing SRAM clock buffer whose source lies farther than this (um) drives repeaters this far apart
export SRAM_CLOCK_STEP = 60

# The trees' upper clock cells take the aged derate in the repair of this stage and of global
# route (flow/scripts/hold_classes.tcl). With the unaged 1.05 on every clock cell, part-final-9 read
# hold -3.4 ps at SS, aged, on scan paths between the gated and the free branches, and -7.5 ps from
# rst_n, where the fast corner read +3.0 ps and the final stage found no SLVT cell left to swap.
export AGED_CLOCK_PORTS = clk

# The kit's hold cells, for hold repair only (cts_repair.tcl, grt_repair.tcl)
export HOLD_BUFFER_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# Repair after the constraints are read again with the tree built, since the port budgets count
# from the clock's mean arrival at the registers
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SCRIPTS)/cts_repair.tcl
export TIMING_SDC = $(SDC_FILE)

# Hold margin of the tree stage (ps). Repair at global route sees the same paths again on better
# wires and aims at sign-off's gap there, so this stage repairs only the few ps by which its
# placement estimates read hold better than global route: on release 1.1, endpoints that the tree
# stage read under 40 ps read at sign-off's fast corner up to 7.5 ps worse at the ports, 8.3 ps on
# scan paths and 7.3 ps between registers (record 29, the gap by path class), about what global route
# reads too. Release 1.1's 10 ps here added 4,728 buffers that global route's repair would have
# placed where it needed them.
# Setup margin for the unaged clock derate of the flow (cts_repair.tcl)
export HOLD_SLACK_MARGIN = 3
export SETUP_SLACK_MARGIN = 15
