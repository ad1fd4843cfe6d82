# A logic ECO on the released top's routed database (PRE_FINAL_REPORT_TCL of the variant named by
# ECO_NAME, whose 6_1_fill.odb is a copy of the released 6_final.odb). Its cells and nets take the
# ECO's name as their prefix. ECO 1, the counter clears, was made with it as eco1 (record 28).
#
# eco_patch.py compares the released and the patched synthesized netlists and gives the cones of the
# patched netlist whose endpoints differ. Their cells are put in here under new names, the endpoints
# are moved to them, and the cells that no longer drive anything are removed. Only the new cells are
# placed, beside their pins, and only their nets and the nets whose pins changed are routed again.
# Buffers for slew, threshold swaps for setup and delay stages for hold go only on the new cells and
# nets.
#
# The released fillers stay, but for those in the new cells' way, and the sites left free are filled
# again before detailed routing. Removing all 145,426 fillers first, as run top-eco1-4 did, left the
# database's table of cell names in a state where the fill that followed never ended: creating cells
# stopped after some 42,000, inside the name table's lookup, in the ECO's session and in a session of
# its own, while the released top, with its fillers, took 150,000 in under a second.

source $::env(SCRIPTS)/eco_route.tcl
package require json

set ::eco_name $::env(ECO_NAME)

# ORFS sources this inside a procedure, and the procedures below share these
global block db new_nets new_insts touched tie_count endpoint_nets filler_masters row_cells gone

set block [ord::get_db_block]
set db [ord::get_db]

# Cells of the routed database
set routed_cells $::env(RESULTS_DIR)/${::eco_name}_cells.tsv
set out [open $routed_cells w]
foreach inst [$block getInsts] {
  puts $out "[$inst getName]\t[[$inst getMaster] getName]"
}
close $out

# Patch
set patch_file $::env(RESULTS_DIR)/${::eco_name}_patch.json
file delete $patch_file
exec python3 $::env(TOP_FLOW)/eco_patch.py $::env(ECO_RELEASED_NETLIST) $::env(ECO_PATCHED_NETLIST) \
  $routed_cells $patch_file {*}$::env(SLOW_LIB_FILES) >@ stdout 2>@ stderr
set handle [open $patch_file]
set patch [json::json2dict [read $handle]]
close $handle

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {![grt::have_routes]} {
  error "eco: the routed database has no global routes"
}
global_route -start_incremental

# The released fillers' masters, for the fill of the sites that the ECO leaves free
set filler_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set filler_masters [[$inst getMaster] getName] 1
  }
}
set filler_masters [lsort [dict keys $filler_masters]]

set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held [$inst getName]
  }
}

# New cells
set new_insts {}
set new_nets {}
set touched {}
set tie_count 0

# An input port's net reaches the released logic through its port buffer and the hold repair's
# buffers. New loads go at the end of that chain, as far as it has a single load, so that they keep
# its delay.
proc eco_buffered {net} {
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match "BUF*" [[$inst getMaster] getName]] && ![string match "HB*" [[$inst getMaster] getName]]} {
      return $net
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

proc eco_net {reference} {
  global block db new_nets new_insts touched tie_count endpoint_nets
  if {[dict exists $reference net]} {
    set name [dict get $reference net]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      lappend new_nets $net
    }
    return $net
  }
  if {[dict exists $reference pin]} {
    lassign [dict get $reference pin] inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco: no cell $inst_name in the routed database"
    }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${::eco_name}_net_[$inst getId]_$pin_name"]
      $iterm connect $net
      lappend new_nets $net
    }
    dict set touched [$net getName] 1
    return $net
  }
  if {[dict exists $reference endpoint]} {
    global endpoint_nets
    set net [dict get $endpoint_nets [dict get $reference endpoint]]
    dict set touched [$net getName] 1
    return $net
  }
  if {[dict exists $reference port]} {
    set net [[$block findBTerm [dict get $reference port]] getNet]
    set net [eco_buffered $net]
    dict set touched [$net getName] 1
    return $net
  }
  set value [dict get $reference const]
  set master [$db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
  set inst [odb::dbInst_create $block $master "${::eco_name}_tie_$tie_count"]
  set net [odb::dbNet_create $block "${::eco_name}_tie_${tie_count}_net"]
  incr tie_count
  [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
  lappend new_insts $inst
  lappend new_nets $net
  return $net
}

# Endpoints. An output port's own buffer keeps its place, and its input moves. A gate that keeps a
# released cone reads the endpoint's released net.
proc eco_endpoint_iterm {target} {
  global block
  if {[dict exists $target port]} {
    set port_net [[$block findBTerm [dict get $target port]] getNet]
    foreach candidate [$port_net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        if {[string match "BUF*" [[$driver getMaster] getName]]} {
          return [$driver findITerm A]
        }
      }
    }
    error "eco: output [dict get $target port] has no buffer of its own"
  }
  lassign [dict get $target pin] inst_name pin_name
  return [[$block findInst $inst_name] findITerm $pin_name]
}
set endpoint_nets {}
foreach endpoint [dict get $patch endpoints] {
  set iterm [eco_endpoint_iterm $endpoint]
  dict set endpoint_nets [dict remove $endpoint source] [$iterm getNet]
}

foreach cell [dict get $patch cells] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "eco: no master [dict get $cell master]"
  }
  lappend new_insts [odb::dbInst_create $block $master [dict get $cell name]]
}
foreach cell [dict get $patch cells] {
  set inst [$block findInst [dict get $cell name]]
  dict for {pin reference} [dict get $cell pins] {
    [$inst findITerm $pin] connect [eco_net $reference]
  }
}

set released_nets {}
foreach endpoint [dict get $patch endpoints] {
  set iterm [eco_endpoint_iterm $endpoint]
  set old [$iterm getNet]
  set new [eco_net [dict get $endpoint source]]
  $iterm disconnect
  $iterm connect $new
  lappend released_nets $old
  dict set touched [$new getName] 1
  utl::report "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$old getName] to [$new getName]"
}

# Cells that drive nothing now, back through their inputs
proc eco_has_loads {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return 1
    }
  }
  return 0
}

set removed {}
set queue $released_nets
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[eco_has_loads $net]} {
    dict set touched [$net getName] 1
    continue
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]
      || [[$driver getMaster] getType] ne "CORE" || [llength [$net getBTerms]] > 0} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL"} {
      lappend queue $input
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && [$net getSigType] eq "SIGNAL"
      && [string match "${::eco_name}_*" [$net getName]] == 0 && [dict exists $touched [$net getName]]} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
utl::report "eco: [llength $new_insts] cells added, [llength $removed] removed"
# The removed cells, as exceptions of the sign-off configuration's frozen placement
set out [open $::env(RESULTS_DIR)/${::eco_name}_frozen.toml w]
puts $out "# Generated by flow/pcbf_top/eco.tcl for $::eco_name: the cells that the ECO removed"
puts $out "\[frozen\]"
puts $out "except = \["
foreach name [lsort $removed] {
  puts $out "  \"[string map {\\ \\\\} $name]\","
}
puts $out "\]"
puts $out "reason = \"cells of the released cones that the patch left without loads, removed as dead logic\""
close $out

# New cells beside their pins: the mean of the placed pins on their nets, three times over, so that
# cells between new cells settle too. Two other rules were tried and dropped: the mean of the
# drivers of a cell's inputs and the loads of its outputs (top-eco1-10), and of its released ones
# only (top-eco1-11). Both moved the long wires onto new nets and took more cells: 327 and 346.
proc eco_pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    return [list $x $y]
  }
  return {}
}
set placed {}
for {set round 0} {$round < 3} {incr round} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[lsearch -exact $new_insts $other_inst] >= 0 && ![dict exists $placed $other_inst]} {
          continue
        }
        set point [eco_pin_location $other]
        if {[llength $point] == 2} {
          lappend xs [lindex $point 0]
          lappend ys [lindex $point 1]
        }
      }
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          set box [$bpin getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
  }
}
foreach inst $new_insts {
  if {![dict exists $placed $inst]} {
    error "eco: [$inst getName] has no placed pin to stand beside"
  }
}

# Fillers in the new cells' way: those within a micrometre of each new cell, in its row and in the
# rows beside it, go before legalization
proc eco_is_filler {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}
proc eco_filler_rows {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[eco_is_filler $inst]} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  return $rows
}
# Removes the fillers that overlap any of the boxes, each {x0 y0 x1 y1}; returns how many
proc eco_remove_fillers {boxes} {
  set rows [eco_filler_rows]
  set removed {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    dict for {y fillers} $rows {
      if {$y + 270 <= $y0 || $y >= $y1} {
        continue
      }
      foreach filler $fillers {
        lassign $filler low high inst
        if {$high > $x0 && $low < $x1 && ![dict exists $removed $inst]} {
          dict set removed $inst 1
        }
      }
    }
  }
  foreach inst [dict keys $removed] {
    odb::dbInst_destroy $inst
  }
  return [dict size $removed]
}

# Slew and fanout on the new nets, one net at a time, since repair_design would take every net and
# resize released cells. Hold at the changed endpoints by delay stages on their data pins, as
# many as each one's setup allows, so that no released path changes. The clock derate of
# sign-off's aged slow corner applies, as in the final stage's ECO.
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
set_timing_derate -late -clock -cell_delay $::env(ECO_AGED_CLOCK_DERATE)
set before [llength [$block getInsts]]
set max_wire_length [rsz::check_max_wire_length 0 false]
foreach net $new_nets {
  if {[$net getSigType] eq "SIGNAL"} {
    rsz::repair_net_cmd [get_nets [$net getName]] $max_wire_length 0.0 0.0
  }
}
utl::report "eco: slew repair on the new nets added [expr {[llength [$block getInsts]] - $before}] cells"
proc eco_collect_new {} {
  global block new_insts
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
      lappend new_insts $inst
    }
  }
}
eco_collect_new

# Released nets that now drive new cells: where a pin of one reads a slew over 80% of the top's
# data limit of 100 ps (constraints/pcbf_top.func.sdc), a combinational driver takes a larger size
# of its own cell in place, where the sites to its right hold only fillers; a register, or a driver
# with no room, keeps its size, and one buffer beside it takes the new loads, its net repaired as a
# new net. Top-eco1-7 connected new cells to such nets unchanged, and 37 of them broke the slew
# limit at sign-off.
set slew_limit 80.0
proc eco_worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
set new_loads {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
      continue
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver ne "NULL" && [lsearch -exact $new_insts [$driver getInst]] >= 0} {
      continue
    }
    dict lappend new_loads $net $iterm
  }
}

# Placed cells by row, for the room beside a driver
set row_cells {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set gone {}
# The fillers that cover [x0, x1) of the row at y exactly, or "blocked"
proc eco_room {y x0 x1} {
  global row_cells gone
  set fillers {}
  set covered 0
  foreach cell [dict get $row_cells $y] {
    lassign $cell low high inst
    if {$high <= $x0 || $low >= $x1 || [dict exists $gone $inst]} {
      continue
    }
    if {![eco_is_filler $inst]} {
      return blocked
    }
    lappend fillers $inst
    incr covered [expr {min($high, $x1) - max($low, $x0)}]
  }
  if {$covered != $x1 - $x0} {
    return blocked
  }
  return $fillers
}
proc eco_larger_masters {master} {
  global db
  if {![regexp {^(.*)x([0-9]+)(f?)_ASAP7_75t_(L|SL)$} [$master getName] -> base size fast vt]} {
    return {}
  }
  set found {}
  foreach larger {2 3 4 5 6 8 10 11 12 13 16} {
    if {$larger <= $size} {
      continue
    }
    foreach suffix [list $fast ""] {
      set other [$db findMaster "${base}x${larger}${suffix}_ASAP7_75t_$vt"]
      if {$other ne "NULL" && [lsearch -exact $found $other] < 0} {
        lappend found $other
      }
    }
  }
  return $found
}

set resized 0
set isolated 0
dict for {net iterms} $new_loads {
  set slew [eco_worst_slew $net]
  if {$slew <= $slew_limit} {
    continue
  }
  set driver "NULL"
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isSequential]} {
    set inst [$driver getInst]
    set original [$inst getMaster]
    set box [$inst getBBox]
    set fixed 0
    foreach master [eco_larger_masters $original] {
      if {[$master getWidth] > [$original getWidth]} {
        set room [eco_room [$box yMin] [$box xMax] [expr {[$box xMin] + [$master getWidth]}]]
        if {$room eq "blocked"} {
          continue
        }
        foreach filler $room {
          dict set gone $filler 1
          odb::dbInst_destroy $filler
        }
      }
      $inst swapMaster $master
      estimate_parasitics -placement
      set after [eco_worst_slew $net]
      if {$after <= $slew_limit} {
        set fixed 1
        break
      }
    }
    if {$fixed} {
      utl::report [format "eco: %s slew %.1f ps: %s from %s to %s, then %.1f ps" [$net getName] $slew \
        [$inst getName] [$original getName] [[$inst getMaster] getName] $after]
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL"} {
          dict set touched [$input getName] 1
        }
      }
      incr resized
      continue
    }
    $inst swapMaster $original
    estimate_parasitics -placement
  }
  set location [eco_pin_location $driver]
  if {$driver eq "NULL" || [llength $location] != 2} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set bbox [$bpin getBBox]
        set location [list [expr {([$bbox xMin] + [$bbox xMax]) / 2}] [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
      }
    }
  }
  set pins [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
    -location [lmap value $location {ord::dbu_to_microns $value}] \
    -buffer_name ${::eco_name}_iso_$isolated -net_name ${::eco_name}_iso_${isolated}_net
  estimate_parasitics -placement
  # insert_buffer appends a number to the names given, so the buffer's net is found from a load
  set output [[lindex $iterms 0] getNet]
  if {$output eq $net} {
    error "eco: no buffer was inserted on [$net getName]"
  }
  rsz::repair_net_cmd [get_nets [$output getName]] $max_wire_length 0.0 0.0
  utl::report [format "eco: %s (%d new loads) slew %.1f ps: buffer %d, then %.1f ps" \
    [$net getName] [llength $iterms] $slew $isolated [eco_worst_slew $net]]
  incr isolated
}
utl::report "eco: $resized released drivers of changed nets sized up in place"
utl::report "eco: $isolated released nets buffered from their new loads"
eco_collect_new

# Setup: a new cell on a path with less than the margin takes its SLVT twin, from the worst path
# on, as the final stage's threshold swap does for released cells
proc eco_setup_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  return $worst
}
set setup_margin $::env(ECO_SETUP_MARGIN)
set swapped 0
foreach inst $new_insts {
  set slack [eco_setup_slack $inst]
  set twin [$db findMaster [regsub {_L$} [[$inst getMaster] getName] {_SL}]]
  if {$slack < $setup_margin && $twin ne "NULL" && [[$inst getMaster] getName] ne [$twin getName]} {
    utl::report [format "eco: %s (%s) setup %.1f ps: %s" [$inst getName] [[$inst getMaster] getName] \
      $slack [$twin getName]]
    $inst swapMaster $twin
    incr swapped
  }
}
utl::report "eco: $swapped new cells swapped to SLVT for setup"

# Hold at the changed endpoints: a delay stage at a time on the data pin, timed again after each,
# until hold has its margin at every corner or setup would lose its own
set margin $::env(ECO_HOLD_MARGIN)
set stages_added 0
foreach endpoint [dict get $patch endpoints] {
  set iterm [eco_endpoint_iterm $endpoint]
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  lassign [$iterm getAvgXY] found x y
  for {set stage 0} {$stage < 6} {incr stage} {
    set hold [expr {min([get_property $pin slack_min_fall], [get_property $pin slack_min_rise])}]
    set setup [get_property $pin slack_max]
    if {$hold >= $margin || $setup < $setup_margin + 40} {
      break
    }
    utl::report [format "eco: %s hold %.1f ps, setup %.1f ps: delay stage %d" [get_full_name $pin] \
      $hold $setup [expr {$stage + 1}]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${::eco_name}_hold_$stages_added -net_name ${::eco_name}_hold_${stages_added}_net
    incr stages_added
    estimate_parasitics -placement
  }
  if {$hold < $margin} {
    utl::warn FLW 1 [format "eco: %s keeps hold %.1f ps under the margin" [get_full_name $pin] $hold]
  }
}
utl::report "eco: $stages_added delay stages"
eco_collect_new
set_timing_derate -late -clock -cell_delay $::env(ECO_FLOW_CLOCK_DERATE)

set boxes {}
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lappend boxes [list [expr {$x - 1000}] [expr {$y - 270}] [expr {$x + $width + 1000}] [expr {$y + $height + 270}]]
}
utl::report "eco: [eco_remove_fillers $boxes] fillers in the new cells' way removed"
# A new cell whose pins lie across a partition stands inside it, further from free sites: where
# legalization fails for one, the fillers within 15 um of it go, then within 30 um
foreach reach {15000 30000 0} {
  utl::teeStringBegin
  set failed [catch {detailed_placement} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set names [regexp -all -inline {DPL-0035\]\s+(\S+)} $log]
  if {$reach == 0 || [llength $names] == 0} {
    error $message
  }
  set boxes {}
  foreach {line name} $names {
    lassign [[$block findInst $name] getLocation] x y
    lappend boxes [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
  }
  utl::report "eco: legalization failed for [expr {[llength $names] / 2}] cells;\
    [eco_remove_fillers $boxes] fillers within [expr {$reach / 1000}] um of them removed"
}
foreach name $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# Fillers under a new cell where legalization put it, then the free sites filled again
set boxes {}
foreach inst $new_insts {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
utl::report "eco: [eco_remove_fillers $boxes] more fillers under the placed new cells removed"
set before [llength [$block getInsts]]
filler_placement -prefix ECO1_FILLER_ $filler_masters
utl::report "eco: [expr {[llength [$block getInsts]] - $before}] fillers added in the free sites"
check_placement -verbose

# Routing of the new nets and of those whose pins changed
set reroute {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set reroute $net 1
    }
  }
}
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set reroute $net 1
  }
}
eco_route_again [dict keys $reroute]
utl::report "eco: [llength $new_insts] cells placed, [dict size $reroute] nets routed again"
set out [open $::env(RESULTS_DIR)/${::eco_name}_nets.txt w]
foreach net [dict keys $reroute] {
  puts $out [$net getName]
}
close $out

global_route -end_incremental
set violations [eco_detailed_route $::env(REPORTS_DIR)/${::eco_name}_drc.rpt $::eco_name]
if {$violations > 0} {
  error "eco: $violations detailed routing violations remain"
}
check_antennas -report_file $::env(REPORTS_DIR)/${::eco_name}_antenna.rpt

global_connect
check_placement

# Timing of the changed paths on extracted wires, from a session of its own (see final_eco.tcl)
set ::env(EXTRACT_ODB) $::env(RESULTS_DIR)/6_1_${::eco_name}.odb
set ::env(EXTRACT_SPEF) $::env(RESULTS_DIR)/${::eco_name}.spef
write_db $::env(EXTRACT_ODB)
file delete $::env(EXTRACT_SPEF)
exec openroad -no_splash -threads 1 -exit $::env(SCRIPTS)/extract_spef.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $::env(EXTRACT_SPEF)
}
set_propagated_clock [all_clocks]
set_timing_derate -late -clock -cell_delay $::env(ECO_AGED_CLOCK_DERATE)
set changed_pins [get_pins -of_objects [get_cells ${::eco_name}_*] -filter "direction == output"]
foreach corner {slow fast} {
  foreach kind {max min} {
    report_checks -through $changed_pins -corner $corner -path_delay $kind -format end -group_path_count 5
    set worst [get_property [lindex [find_timing_paths -through $changed_pins -corner $corner -path_delay $kind -sort_by_slack] 0] slack]
    utl::report [format "eco: changed paths, %s %s: worst slack %.1f ps" $corner $kind $worst]
  }
}
set_timing_derate -late -clock -cell_delay $::env(ECO_FLOW_CLOCK_DERATE)
