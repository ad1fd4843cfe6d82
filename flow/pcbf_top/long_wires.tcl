# Long wires past u_part1 on a wide M6 rule, routed again in the fill step's session (fill.tcl)
#
# Repair at global route cuts long wires with buffers, but none can stand between the vertical
# channel's mouth and the foot: u_part1 reaches down to 2.16 um over the core's edge, and that margin
# has no rows. Five nets cross there on M6, about 172 um from buffer to buffer (rst_n into the foot,
# and scan links between the centre and the foot), and at the layer's 0.032 um their far ends read
# 145.9 to 181.8 ps at SS against sign-off's 100 ps. A wire 0.16 um wide, the next width that the
# layer's width table allows, has a fifth of the resistance (runs/24-top-final-eco.rst). The rule
# keeps twice the layer's spacing: at its 0.032 um two of these wires ran side by side on one build,
# their coupling rose from 4.6 to 15.5 fF and their far ends read 122 to 131 ps
# (runs/27-port-reference.rst).
#
# The wires are routed here, in a session of their own, and not in the final ECO. Routed there with
# the ECO's 999 other nets (top-final-34), two of the five wove between tracks through 67 short M7
# jogs at the layer's default width, and one far end read 155.3 ps; routed there again after the
# ECO's other nets, the rule, assigned after the session's first detailed route, was not applied,
# and three came out at the default width (top-final-35). Routed alone on a copy of top-final-34's
# fill database, with the rule assigned before the session's first detailed route, each of the five
# ran straight on one M6 track, 0.32 to 0.51 um apart centre to centre (trial-long-1,
# runs/32-long-wires.rst). The final ECO keeps these wires.
#
# Every signal net whose pins lie more than LONG_WIRE_SPAN um apart along either axis takes the
# rule, loses its wires, and is routed globally here; fill.tcl then routes it in detail with the
# clock nets of clock_layers_eco.tcl. ::long_wires holds the nets.

set block [ord::get_db_block]

# Largest distance between a net's pins along either axis, in database units
proc long_wire_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

set span_limit [ord::microns_to_dbu $::env(LONG_WIRE_SPAN)]
set ::long_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  if {[long_wire_span $net] > $span_limit} {
    lappend ::long_wires $net
    utl::report [format "long_wires: %s, pins %.1f um apart" [$net getName] \
      [ord::dbu_to_microns [long_wire_span $net]]]
  }
}

if {[llength $::long_wires] > 0} {
  create_ndr -name long_wire_m6 -width {M6 0.16} -spacing {M6 0.064}
  foreach net $::long_wires {
    assign_ndr -ndr long_wire_m6 -net [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    grt::add_net_to_route $net
  }
  # A global route of a list of nets routes those nets only and writes their guides; the other
  # nets keep theirs and their wires. The detailed router judges the result (fill.tcl). M2 and M3
  # are closed to these nets: with them open, the scan link that ends 26 um up the vertical channel
  # climbed there on M3 at 0.018 um (36 ohm/um, 0.9 kohm against 0.4 kohm for its 171 um of wide
  # M6), and its far end read 95.3 ps at SS (trial-long-1). From M4 up, it climbs on M7. With M4
  # closed as well (M5-M7 or M6-M7), the global router stopped at once on a gcell by the foot
  # (GRT-0228, top-final-37).
  set_routing_layers -signal M4-M7
  global_route -allow_congestion -verbose
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
utl::report "long_wires: [llength $::long_wires] long nets on wide M6"
