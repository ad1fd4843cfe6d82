# Routing of pcbf_top

# Signals on M2-M7, set with the floorplan, and the supply straps on M8-M9. Repair at global route
# stays on: long data wires across the hub read over the 100 ps slew limit on the placement's
# estimates (run top-cts-3).

# The partition's pass that routes non-leaf clock nets again on the clock layers after global routing
# was tried here for both trees, since 82.4% of top-final-4's non-leaf clock wire lay on M6-M7: on
# this floorplan it left one gcell in the foot over capacity, where M7 straps leave no vertical
# track beside a clock gate's branch, and the global router crashed when asked to route that net
# again on every layer. The pass is left out.

# Slew margins of the repair at global route, from the gap between the estimate after this stage's
# repair and sign-off's view of release 1.0's final top (record 29): on unchanged nets routed under
# 20 um, sign-off read a pin's slew at most 4.4 ps (p99) and 14.6 ps over its estimate, and on nets of
# 20 to 100 um up to 30.0 ps, with extracted wire capacitance up to 1.5 times the estimate on M7.
# Nets whose pins span 20 um or more are repaired first at 35%, release 1.1's margin for every net,
# and all nets then at 15%.
export SLEW_MARGIN = 15
export LONG_NET_LENGTH = 20
export LONG_NET_SLEW_MARGIN = 35
# Global routing layers and their adjustment, set again ahead of global routing: the platform's
# FASTROUTE_TCL is read only with the floorplan, before the clock layers of cts.mk apply
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_prepare.tcl

# Hold margins of the repair at global route (ps), by path class. On release 1.0's top, endpoints that
# this stage read under 40 ps read at sign-off's fast corner worse by at most 7.1 ps (p99) between
# registers, 6.6 ps at the SRAM inputs, 3.6 ps on scan paths and 1.3 ps at the ports (record 29), so
# the margin is 8 ps. Registers that capture from input ports take 22 ps more (PORT_HOLD_EXTRA,
# grt_prepare.tcl): at the slow corner sign-off ages their whole capture clock, and their gap there
# reached 27.7 ps (p99) and 28.8 ps; with 5 ps, scan_in[10] read -14.3 ps at SS (top-signoff-2).
# Release 1.1 aimed 20 ps on every path.
export GRT_HOLD_SLACK_MARGIN = 8
export PORT_HOLD_EXTRA = 22
export HOLD_UNCERTAINTY = 8
