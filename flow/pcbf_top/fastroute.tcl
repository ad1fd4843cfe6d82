# Global routing layers of pcbf_top
#
# The top's wires fill about 5% of its tracks, but the spine's mouth east of the crossing carries
# about 740 nets through 12 um between u_part1 and u_part3 (the broadcast, the links to the hub and
# their buffers). With 15% of each edge held back, it ran out of horizontal tracks and global route
# ended 373 over capacity there (top-route-30), so only 5% is held back.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.05

# The vertical channel takes every wire between the spine and the centre logic along it, and at its
# two ends, beside the crossing, it fell 1 to 4 tracks a gcell short (100 of 278 overflow). M5 to
# M7 have no cell pins to reach, so their tracks are counted in full.
set_global_routing_layer_adjustment M5 0.0
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.0
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Clock nets route on M6-M7 only. With the denser M7 straps (0.582 um apart in a trial), global
# routing overflowed on clock nets alone, under the tree's double-spacing rule, so the rule is taken
# off, as the partition does for its non-leaf clock nets.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
