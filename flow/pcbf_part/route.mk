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

# Margins of the repair at global route, each from the gap between the estimate at global route and
# sign-off's view of the final layout, measured on release 1.1 (record 29, scripts/stage_gap.tcl).
# Slew: on nets that no later step changed, sign-off read a data pin's slew at most 3.4 ps over its
# estimate for 99% of pins, 11.3 ps for 99.9%, and 15.3 ps for 99.9% of those estimated at 50 ps and
# more. The margin of 15% covers those. The few pins past it are long nets, 40 um and more, with 20%
# more wire capacitance than estimated, and the final stage gives each data pin over 85 ps an SLVT
# driver on the extracted wires (VT_SWAP_SLEW_TARGET in final.mk). Release 1.1's 35% buffered 1,247
# nets with 2,600 cells.
# Hold: endpoints that global route read under 40 ps read at sign-off's fast corner worse by at most
# 6.9 ps (p99) at the ports, 5.3 ps on scan paths and 4.3 ps between registers, and 11.8 ps at the
# SRAM inputs, which the SRAMs' clock lead now keeps out of reach (cts.mk). At the slow corner, where
# sign-off ages the capture clock, few endpoints read under 40 ps in the flow, and the final stage's
# threshold swaps time that corner with the aged derate. The margin of 8 ps covers the fast corner's
# p99 of every class but the SRAMs.
export SLEW_MARGIN = 15
# Of the pins that sign-off read more than 10 ps over their estimate, 173 of 252 lay on nets routed
# 40 um and more, whose extracted wire capacitance ran to 1.3 times the estimate with dense neighbours
# beside them. Those nets are repaired first with a margin of 30%.
export LONG_NET_LENGTH = 40
export LONG_NET_SLEW_MARGIN = 30
export GRT_HOLD_SLACK_MARGIN = 8
# Registers that capture from input ports take no margin of their own here. With 15 ps more on the
# 1,005 such registers, besides the aged upper clock cells, repair at global route added 3,993 hold
# cells at the fast corner (part-route-10, stopped), where part-final-9's only port path short of
# hold at SS, from rst_n, lay behind the register tree's upper levels that now take the aged derate.
