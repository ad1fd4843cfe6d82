# Non-leaf clock nets of both clock trees on their layers after global routing
# (POST_GLOBAL_ROUTE_TCL)
#
# The partition's pass (flow/scripts/clock_layers.tcl), once for each clock port. On top-final-4,
# routed by the global router's own choice of layers, 82.4% of the non-leaf clock wire lay on M6-M7
# against the specification's 85%, most of the rest on the nets that the tree's split added.

foreach port {clk s_axil_aclk} {
  set ::env(CLOCK_PORT) $port
  source $::env(SCRIPTS)/clock_layers.tcl
}
