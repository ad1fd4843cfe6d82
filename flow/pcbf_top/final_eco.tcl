# Port skew, hold, setup and slew repair, an ECO on the routed top that keeps the long wires
# (PRE_FINAL_REPORT_TCL)
#
# Port budgets. The stage's SDC holds the reference registers that write_sdc froze after the tree;
# they are first set to those that sign-off's SDC helper chooses on these wires (port_reference.tcl).
#
# Hold. Before the final stage's threshold-swap ECO, the routed top of top-final-5 read hold
# -12.4 ps at SS and -21.6 ps at FF on its extracted wires. The worst path at SS runs from
# scan_in[10] into its chain's first flop, whose clock carries two delay stages for port skew. The
# threshold swaps mended it there by moving a branch of 12 clock cells to SLVT, which left that
# flop 54.1 ps early against the port registers' mean in sign-off (top-signoff-5). Those swaps now
# keep port skew (VT_SWAP_PORT_SKEW), so hold is mended here with delay instead:
#   1. repair_timing -hold to FINAL_ECO_HOLD_MARGIN on the flow's view (the aged data derate at
#      both corners and the unaged clock derate, as at global route);
#   2. then, with the aged clock derate of sign-off's slow corner, BUFx2 stages on the data pin of
#      each endpoint still short of that margin at SS, as many as its setup slack at SS allows.
#   3. then setup at SS with that derate, by sizing and buffering (repair_timing -setup).
#
# Port skew and slew. Before the hold repair, each port register clocked more than
# FINAL_ECO_PORT_SKEW ps ahead of its clock's mean, by sign-off's measure, gets delay stages on its
# clock pin (port_skew.tcl); after the setup repair, a load pin whose slew a long wire sets gets a
# buffer halfway along (step 4 below).
#
# Long wires. The nets that cross the margin under u_part1 took their wide M6 rule and were routed
# alone in the fill step's session (long_wires.tcl). This ECO keeps their wires: the nets and their
# cells are dont_touch through the repairs, their cells stay where they are, and the detailed route
# leaves their wires unless it must mend a violation on them, with the rule, which its first read of
# the database gives it. Their M6 and M7 wire in the margin is reported after the route.
#
# Only new cells are placed; the nets of placed cells are routed again, and the rest keep their
# wires.

source $::env(SCRIPTS)/eco_route.tcl

set block [ord::get_db_block]

# Extracted wires of this session's database as written to FINAL_ECO_SOURCE_ODB after the net
# renaming, from a session of its own (see vt_swap.tcl)
set spef $::env(RESULTS_DIR)/final_eco.spef
file delete $spef
set ::env(EXTRACT_ODB) $::env(FINAL_ECO_SOURCE_ODB)
set ::env(EXTRACT_SPEF) $spef
exec openroad -no_splash -threads 1 -exit $::env(SCRIPTS)/extract_spef.tcl >@ stdout 2>@ stderr
if {![file exists $spef]} {
  error "final_eco: extraction wrote no $spef"
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

set ::aged_clock_derate 1.124
set ::flow_clock_derate 1.05

# Port budgets against the registers that sign-off would choose on these wires
source $::env(TOP_FLOW)/port_reference.tcl
port_reference_refresh "final ECO"
proc final_eco_report {label} {
  set_timing_derate -late -clock -cell_delay $::flow_clock_derate
  set flow_slow [sta::worst_slack -corner slow -min]
  set flow_fast [sta::worst_slack -corner fast -min]
  set setup [sta::worst_slack -corner slow -max]
  set_timing_derate -late -clock -cell_delay $::aged_clock_derate
  set aged_slow [sta::worst_slack -corner slow -min]
  set aged_setup [sta::worst_slack -corner slow -max]
  set_timing_derate -late -clock -cell_delay $::flow_clock_derate
  utl::report [format "final_eco: %s: hold %.1f ps slow, %.1f ps fast (flow's derates), %.1f ps slow\
    (aged clock); setup %.1f ps (flow's), %.1f ps (aged clock)" $label $flow_slow $flow_fast \
    $aged_slow $setup $aged_setup]
}
final_eco_report "routed"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {![grt::have_routes]} {
  error "final_eco: the routed database has no global routes"
}
remove_fillers
global_route -start_incremental

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst [$inst getMaster]
  }
}

# The long wires of the fill step, held through the repairs
set long {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "long_wire_m6"} {
    if {[$net getWire] eq "NULL"} {
      error "final_eco: long wire [$net getName] has no routed wire"
    }
    lappend long $net
  }
}
set long_cells {}
foreach net $long {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    dict set long_cells [$iterm getInst] 1
  }
}
foreach inst [dict keys $long_cells] {
  $inst setDoNotTouch 1
}
utl::report "final_eco: [llength $long] long wires held, [dict size $long_cells] cells on them"

# Largest distance between a net's pins along either axis, in database units
proc final_eco_net_span {net} {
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

# Every net longer than LONG_WIRE_SPAN took the rule in the fill step
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && $net ni $long
      && [final_eco_net_span $net] > [ord::microns_to_dbu $::env(LONG_WIRE_SPAN)]} {
    error "final_eco: [$net getName] spans over $::env(LONG_WIRE_SPAN) um without the long-wire rule"
  }
}

# 0. Port registers clocked early, with sign-off's measure (port_skew.tcl)
source $::env(TOP_FLOW)/port_skew.tcl
set port_skew_stages [port_skew_repair]
utl::report "final_eco: $port_skew_stages port skew stages"
final_eco_report "port skew stages added"

# 1. Hold on the flow's view. The clock pins of the registers that took port skew stages get
# FINAL_ECO_STAGED_HOLD ps more hold uncertainty than their clock for this repair: the ECO times
# the stages' new nets without wires and before they are placed, and on a trial the scan paths into
# those registers lost 8 ps of hold at the fast corner between this repair and the routed database
# (runs/31-port-skew.rst).
set_dont_use $::env(DONT_USE_CELLS)
set margin $::env(FINAL_ECO_HOLD_MARGIN)
set staged_pins {}
if {[llength $::port_skew_staged] > 0} {
  set staged_pins [get_pins $::port_skew_staged]
  set sdc_file [open $::env(RESULTS_DIR)/6_1_fill.sdc]
  set sdc [read $sdc_file]
  close $sdc_file
  if {![regexp -line {^set_clock_uncertainty -hold (\S+) clk$} $sdc -> clock_hold]} {
    error "final_eco: no hold uncertainty of clk in 6_1_fill.sdc"
  }
  set_clock_uncertainty -hold [expr {$clock_hold + $::env(FINAL_ECO_STAGED_HOLD)}] $staged_pins
}
repair_timing -hold -hold_margin $margin -verbose
if {[llength $staged_pins] > 0} {
  unset_clock_uncertainty -hold $staged_pins
}
final_eco_report "hold repaired"

# 2. Endpoints short of the margin at SS with the aged clock derate. Input ports need no margin of
# their own: flat timing counts their budgets from the same reference registers as this timing
# does, so the two read the same port paths.
set_timing_derate -late -clock -cell_delay $::aged_clock_derate
set stage_master BUFx2_ASAP7_75t_L
set stage_delay 19.0
set stages_added 0
set endpoints {}
foreach path [find_timing_paths -path_delay min -corner slow -group_path_count 500 \
                -endpoint_path_count 1 -slack_max $margin] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  if {[dict exists $endpoints $name] || [get_property $pin direction] ne "input"} {
    continue
  }
  set target $margin
  set hold [get_property $path slack]
  if {$hold < $target} {
    dict set endpoints $name [list $target $hold $pin]
  }
}
# The paths found above lapse once the timer searches again, for setup slack or after a netlist
# change, so they are read in full before either
dict for {name figures} $endpoints {
  lassign $figures target hold pin
  set setup [get_property $pin slack_max]
  set wanted [expr {int(ceil(($target - $hold) / $stage_delay))}]
  set allowed [expr {int(floor(($setup - $margin) / $stage_delay))}]
  set stages [expr {min($wanted, $allowed)}]
  utl::report [format "final_eco: %s hold %.1f ps against %.1f, setup %.1f ps at SS: %d of %d stages" \
    $name $hold $target $setup [expr {max($stages, 0)}] $wanted]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell $stage_master -load_pins [list $pin] -location $location \
      -buffer_name final_eco_hold_${stages_added} -net_name final_eco_hold_${stages_added}_net
    incr stages_added
  }
}
set_timing_derate -late -clock -cell_delay $::flow_clock_derate
utl::report "final_eco: $stages_added delay stages on [dict size $endpoints] endpoints short at SS"
final_eco_report "delay stages added"

# 3. Setup at SS with the aged clock derate, to FINAL_ECO_SETUP_MARGIN, by sizing and buffering.
# With the port budgets against sign-off's registers, the paths from the scan inputs into u_part0
# and from m_axis_tready read -23.2 to -13.0 ps on top-final-9's ECO database, and the threshold
# swaps alone had left no LVT cell on the first (runs/27-port-reference.rst).
set_timing_derate -late -clock -cell_delay $::aged_clock_derate
repair_timing -setup -setup_margin $::env(FINAL_ECO_SETUP_MARGIN) -sequence "sizeup,buffer" -verbose
set_timing_derate -late -clock -cell_delay $::flow_clock_derate
final_eco_report "setup repaired"

# 4. Load pins over FINAL_ECO_SLEW_TARGET at SS on the extracted wires, more than
# FINAL_ECO_SLEW_SPAN um from their driver, get a BUFx4 halfway between the two. The nets longer
# than LONG_WIRE_SPAN take the wide M6 rule below instead: on a trial, the halfway points of three
# of them lay under u_part1, where no row is, and legalizing moved those buffers 86 um away
# (runs/31-port-skew.rst). The threshold
# swaps later speed up the drivers of short nets (VT_SWAP_SLEW_TARGET), but on a long net the
# wire's own delay sets the slew, so a faster driver helps little: on top-final-32, place11215/A
# read 116.2 ps at SS, at the far end of 69 um (19.3 fF of wire) from an INVx4 in the crossing,
# against sign-off's 100 ps, and with that driver at INVx5 to INVx13 in SLVT it read 110.2 to
# 100.2 ps (runs/31-port-skew.rst).
set slew_target $::env(FINAL_ECO_SLEW_TARGET)
set slew_span [ord::microns_to_dbu $::env(FINAL_ECO_SLEW_SPAN)]
set slew_pins {}
foreach pin [get_pins -hierarchical -filter "direction == input" *] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $slew_target} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[final_eco_net_span $net] > [ord::microns_to_dbu $::env(LONG_WIRE_SPAN)]} {
    utl::report [format "final_eco: slew %s %.1f ps, on a long wire, left to the wide M6 rule" \
      [get_full_name $pin] $slew]
    continue
  }
  lappend slew_pins [list $iterm $slew $pin]
}
set slew_buffers 0
foreach entry $slew_pins {
  lassign $entry iterm slew pin
  set name [get_full_name $pin]
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq ""} {
    utl::report [format "final_eco: slew %s %.1f ps, from a port, left" $name $slew]
    continue
  }
  lassign [$iterm getAvgXY] found x y
  lassign [$driver getAvgXY] found driver_x driver_y
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  if {$distance <= $slew_span} {
    utl::report [format "final_eco: slew %s %.1f ps, %.1f um from its driver, left to the threshold\
      swaps" $name $slew [ord::dbu_to_microns $distance]]
    continue
  }
  set location [list [ord::dbu_to_microns [expr {($x + $driver_x) / 2}]] \
                  [ord::dbu_to_microns [expr {($y + $driver_y) / 2}]]]
  set buffer final_eco_slew_$slew_buffers
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $pin] \
    -location $location -buffer_name $buffer -net_name ${buffer}_net
  utl::report [format "final_eco: slew %s %.1f ps, %.1f um from %s: %s at %.1f, %.1f um" $name \
    $slew [ord::dbu_to_microns $distance] [[$driver getInst] getName] $buffer {*}$location]
  incr slew_buffers
}
utl::report "final_eco: $slew_buffers buffers on long nets for slew"
final_eco_report "slew buffers added"

# New cells are placed near their pins, the routed ones keep their places
foreach {inst master} $locked {
  if {[$inst getMaster] ne $master} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
eco_route_placed final_eco
foreach {inst master} $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The long wires free again for the threshold swaps
foreach net $long {
  $net setDoNotTouch 0
}
foreach inst [dict keys $long_cells] {
  $inst setDoNotTouch 0
}

global_route -end_incremental
set violations [eco_detailed_route $::env(REPORTS_DIR)/final_eco_drc.rpt final_eco]
eco_fill

# Each long wire's M6 and M7 inside the margin under u_part1 (below its lower edge, between its
# sides), for the log: one straight M6 run and no M7 is the route of the fill step
set part [$block findInst u_part1]
set part_box [$part getBBox]
foreach net $long {
  set lengths {M6 0 M7 0}
  set runs 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        continue
      }
      set layer [[$shape cget -layer] getName]
      if {$layer ni {M6 M7} || [$box yMax] > [$part_box yMin] || [$box xMax] < [$part_box xMin] \
            || [$box xMin] > [$part_box xMax]} {
        continue
      }
      dict incr lengths $layer [$box getLength]
      if {$layer eq "M6"} {
        incr runs
      }
    }
  }
  utl::report [format "final_eco: long wire %s in the margin: M6 %.1f um in %d runs, M7 %.1f um" \
    [$net getName] [ord::dbu_to_microns [dict get $lengths M6]] $runs \
    [ord::dbu_to_microns [dict get $lengths M7]]]
}

if {$violations > 0} {
  error "final_eco: $violations detailed routing violations remain"
}
