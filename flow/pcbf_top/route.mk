# Routing of pcbf_top

# Signals on M2-M7, set with the floorplan, and the supply straps on M8-M9. Repair at global route
# stays on: long data wires across the hub read over the 100 ps slew limit on the placement's
# estimates (run top-cts-3).

# The partition's pass that routes non-leaf clock nets again on the clock layers after global routing
# was tried here for both trees, since 82.4% of top-final-4's non-leaf clock wire lay on M6-M7: on
# this floorplan it left one gcell in the foot over capacity, where M7 straps leave no vertical
# track beside a clock gate's branch, and the global router crashed when asked to route that net
# again on every layer. The pass is left out.

# Repair at global route aims 35% under the slew limit. With 20%, nets of the centre's registers
# read 100 to 150 ps at sign-off (run top-signoff-1), and on top-final-4 four data pins of the
# centre and the spine read 107.3 to 114.4 ps (top-signoff-3).
export SLEW_MARGIN = 35

# Global routing layers and their adjustment, set again ahead of global routing: the platform's
# FASTROUTE_TCL is read only with the floorplan, before the clock layers of cts.mk apply
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_prepare.tcl

# Hold margin of the repair at global route (ps). With the clock tree stage's 5 ps, hold on the
# routed top read -14.3 ps at SS in sign-off (scan_in[10] into its chain's first flop, where sign-off
# ages the whole capture clock) and -4.2 ps at FF (top-signoff-2).
export GRT_HOLD_SLACK_MARGIN = 20
