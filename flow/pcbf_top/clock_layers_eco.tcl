# Non-leaf clock nets back on the clock layers, an ECO on the routed top (fill.tcl)
#
# The global router gives clock nets M6-M7, but on top-final-9 the guides of several non-leaf clock
# nets ran vertical legs of 20 to 37 um on M5 beside the vertical channel (x = 349.4 to 350.0 um),
# and on one net the detailed router left its M7 guide for M5. 83.3% of the non-leaf clock wire lay
# on M6-M7 against the specification's 85%: of 642.7 um off those layers, 331.1 um were runs longer
# than 2 um (runs/26-clean-run.rst). The repair at global route routes the nets that it touches
# again incrementally, and in a trial on top-final-9 an incremental route of these nets with the
# lower layers closed left their guides as they were (runs/27-port-reference.rst). Pieces up to
# 2 um are the stacks down to the cells' pins and stay.
#
# Each non-leaf clock net with a run longer than CLOCK_ECO_RUN_UM off M6-M7 loses its wires and is
# routed again, globally with every layer below M6 closed to it, then by the detailed router in
# fill.tcl, with the long wires of long_wires.tcl. Only those nets are routed again, and nothing is
# placed. The partition's pass, which routed all the
# non-leaf nets again after global routing, overfilled one gcell in the foot and crashed the global
# router here (runs/23-part-pass-top-fixes.rst), so this pass takes only the nets that need it.

set block [ord::get_db_block]
set clock_layers {M6 M7}
set run_limit [ord::microns_to_dbu $::env(CLOCK_ECO_RUN_UM)]

# Clock nets from the clock ports through repeaters and clock gates. A net is a leaf when it drives
# a register's or a macro's clock pin itself, as scripts/clock_layers.py counts them.
set leaf {}
set todo {}
foreach port {clk s_axil_aclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock_layers_eco: clock port $port is missing or unconnected"
  }
  lappend todo [$bterm getNet]
}
while {[llength $todo] > 0} {
  set net [lindex $todo 0]
  set todo [lrange $todo 1 end]
  if {[dict exists $leaf $net]} {
    continue
  }
  dict set leaf $net 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    set output "NULL"
    if {[string match ICG* [$master getName]] && $pin eq "CLK"} {
      set output [$inst findITerm GCLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]] && [$master getMTermCount] <= 4} {
      set output [$inst getFirstOutput]
    } elseif {[$master isBlock] || $pin eq "CLK"} {
      dict set leaf $net 1
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend todo [$output getNet]
    }
  }
}

# Length of a net's routed wire in runs longer than the limit off the given layers
proc clock_eco_off_runs {net layers limit} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "clock_layers_eco: non-leaf clock net [$net getName] has no routed wire"
  }
  set runs 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia] || [[$shape cget -layer] getName] in $layers} {
        continue
      }
      if {[$box getLength] > $limit} {
        incr runs [$box getLength]
      }
    }
  }
  return $runs
}

set chosen {}
set off_total 0
dict for {net is_leaf} $leaf {
  if {$is_leaf} {
    continue
  }
  set runs [clock_eco_off_runs $net $clock_layers $run_limit]
  if {$runs > 0} {
    lappend chosen $net
    set off_total [expr {$off_total + $runs}]
    utl::report [format "clock_layers_eco: %s, %.1f um in runs off %s" [$net getName] \
      [ord::dbu_to_microns $runs] [join $clock_layers -]]
  }
}
utl::report [format "clock_layers_eco: %d of %d non-leaf clock nets, %.1f um in runs off the clock layers" \
  [llength $chosen] [llength [lsearch -all [dict values $leaf] 0]] [ord::dbu_to_microns $off_total]]

if {[llength $chosen] > 0} {
  # A global route of a list of nets routes those nets only, here with every layer below M6 closed,
  # and writes their guides; the other nets keep theirs and their wires.
  foreach net $chosen {
    odb::dbWire_destroy [$net getWire]
    grt::add_net_to_route $net
  }
  set_routing_layers -signal [lindex $clock_layers 0]-[lindex $clock_layers end] \
    -clock [lindex $clock_layers 0]-[lindex $clock_layers end]

  # With the lower layers closed, the 23 nets' route on top-final-31 ended with one gcell edge of M7
  # over capacity by one track and stopped the stage (GRT-0116), as on a trial of record 29. The
  # detailed router judges the wires (fill.tcl), and any violation that it leaves stops the stage.
  global_route -allow_congestion -verbose
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
