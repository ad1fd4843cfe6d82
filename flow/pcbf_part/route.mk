# Routing of pcbf_part

# Signals on M2-M6, set with the floorplan; nothing above M6, where the top routes. The layers and
# their adjustment are set again ahead of global routing, since the platform's FASTROUTE_TCL is read
# only with the floorplan.
export PRE_GLOBAL_ROUTE_TCL = $(PARTITION)/fastroute.tcl

# Non-leaf clock nets on M5-M6, also those into the clock gates, which the global router takes for
# leaves. Repair at global route comes after that, at the start of the detailed routing stage.
export POST_GLOBAL_ROUTE_TCL = $(SCRIPTS)/clock_layers.tcl
export CLOCK_PORT = clk
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_DETAIL_ROUTE_TCL = $(SCRIPTS)/grt_repair.tcl

# Margins of the repair at global route. Slew aims 35% under the limit: 22 data pins in the banks'
# read path, under the limit on global-route estimates, read 100.6 to 118.0 ps at sign-off (run
# part-signoff-2), and with a 20% margin 4 pins still read up to 106.1 ps (part-signoff-4). On the
# flow's own extraction of that layout, laid again, 36 pins read over 85 ps, up to 95.5 ps, and an SLVT
# driver left 24 of them there, so their slew is the wire's. Hold aims 15 ps over, where the clock tree stage's repair aims 10 ps: on the
# extracted layout of part-final-2, hold was 15.3 ps worse than at global route (+9.9 to -5.3 ps at
# SS; at FF the worst is a scan path between two clock-gate clones' branches).
export SLEW_MARGIN = 35
export GRT_HOLD_SLACK_MARGIN = 15
