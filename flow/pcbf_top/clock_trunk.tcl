# Partitions' clock trunk, and the AXI4-Lite tree's delay (POST_CTS_TCL, ahead of repair)
#
# The trunk runs from the clk pin up the vertical channel to a root at the array's centre, whose
# buffer drives the four partitions' clock pins. Delay buffers at the root make the partitions' port
# registers, the partition's own insertion delay later, meet the top's registers that they talk to.
# The s_axil_aclk tree is delayed at its root to the mean arrival of clk at the top's registers that
# cross with it, since the two clocks are timed together.

# Hooks are sourced inside a procedure, so what the procedures below share is global
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set block $::block
set dbu $::dbu
source $::env(TOP_FLOW)/geometry.tcl

source $::env(SCRIPTS)/clock_arrival.tcl

set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
set trunk_step $::env(CLOCK_TRUNK_STEP)

# A delay stage's delay at SS until the first one is measured
set first_stage_delay 20.0

source $::env(TOP_FLOW)/partition_view.tcl
set partition_latency [view_latency $::env(PARTITION_SLOW_VIEW)]
puts [format "clock_trunk: partition latency %.1f ps from %s" $partition_latency $::env(PARTITION_SLOW_VIEW)]

proc trunk_place {inst x y} {
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

proc trunk_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# Buffer inserted between a net and its loads, other than those of the instances named in keep, at
# a place
proc delay_stage {net master name x y {keep {}}} {
  set inst [odb::dbInst_create $::block $master $name]
  trunk_place $inst $x $y
  set out [trunk_net ${name}_net]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [lsearch -exact $keep [[$iterm getInst] getName]] < 0} {
      $iterm disconnect
      $iterm connect $out
    }
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  return $out
}

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Trunk from the clk pin to the centre, one buffer a step
set clock_net [[$block findBTerm clk] getNet]
set pin_box [[$block findBTerm clk] getBBox]
set pin_y [expr {[$pin_box yMax] / double($dbu)}]
set steps [expr {int(ceil(($centre_y - $pin_y) / $trunk_step))}]
set net $clock_net
for {set step 0} {$step < $steps} {incr step} {
  set inst [odb::dbInst_create $block $trunk_master clock_trunk_$step]
  trunk_place $inst $centre_x [expr {$pin_y + 2.0 + $step * ($centre_y - $pin_y) / $steps}]
  [$inst findITerm A] connect $net
  set net [trunk_net clock_trunk_$step]
  [$inst findITerm Y] connect $net
}

# Root buffer at the centre, driving the partitions' clock pins
set root [odb::dbInst_create $block $trunk_master clock_root]
trunk_place $root $centre_x $centre_y
[$root findITerm A] connect $net
set root_net [trunk_net clock_root]
[$root findITerm Y] connect $root_net
foreach entry $::partition_clock_pins {
  [[$block findInst [lindex $entry 0]] findITerm clk] connect $root_net
}
estimate_parasitics -placement
partition_clock_load

# The top's registers that talk to the partitions, and the partitions' clock pins
set partition_inputs [get_pins -of_objects [get_cells u_part*] -filter "direction == input && name != clk"]
set partition_outputs [get_pins -of_objects [get_cells u_part*] -filter "direction == output"]
set partners [concat [register_clock_pins $partition_inputs to] [register_clock_pins $partition_outputs from]]
set partition_pins [get_pins u_part*/clk]
# The partitions' pins are wanted PARTITION_CLOCK_LATE ps after the point that balances them with
# their partner registers (cts.mk)
set partition_late $::env(PARTITION_CLOCK_LATE)
set target [expr {[mean_arrival $partners] - $partition_latency + $partition_late}]
puts [format "clock_trunk: %d partner registers at %.1f ps, partitions' clock pins wanted at %.1f ps" \
  [llength $partners] [mean_arrival $partners] $target]

# The top's tree: delayed at its root, near the clk pin, while the trunk alone clocks the partitions
# more than half a stage late
set stage_delay $first_stage_delay
set stage 0
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
while {[mean_arrival $partition_pins] - $stage_delay / 2 > [mean_arrival $partners] - $partition_latency + $partition_late} {
  set before [mean_arrival $partners]
  delay_stage $clock_net $delay_master clock_top_delay_$stage [expr {$pin_x + 1.0}] [expr {$pin_y + 1.0}] \
    clock_trunk_0
  estimate_parasitics -placement
  set stage_delay [expr {[mean_arrival $partners] - $before}]
  incr stage
  if {$stage_delay <= 0} {
    error "clock_trunk: a delay stage added no delay"
  }
}
puts [format "clock_trunk: %d delay stages at the root of the top's tree, partner registers at %.1f ps" \
  $stage [mean_arrival $partners]]

# Delay at the trunk's root while the partitions' pins are more than half a stage early
set target [expr {[mean_arrival $partners] - $partition_latency + $partition_late}]
set stage_delay $first_stage_delay
set stage 0
while {[mean_arrival $partition_pins] + $stage_delay / 2 < $target} {
  set before [mean_arrival $partition_pins]
  delay_stage [[$root findITerm A] getNet] $delay_master clock_root_delay_$stage \
    [expr {$centre_x + 1.0}] [expr {$centre_y + 0.3 * ($stage % 8)}]
  estimate_parasitics -placement
  set stage_delay [expr {[mean_arrival $partition_pins] - $before}]
  incr stage
  if {$stage_delay <= 0} {
    error "clock_trunk: a delay stage added no delay"
  }
}
puts [format "clock_trunk: %d trunk buffers, %d delay stages at the root, partitions' clock pins at %.1f ps" \
  [expr {$steps + 1}] $stage [mean_arrival $partition_pins]]

# s_axil_aclk delayed ahead of its tree's root until its registers are within half a stage of the
# clk registers on their paths
set axil_pins [clock_register_pins axil_clk]
set axil_cells [get_cells -of_objects $axil_pins]
set axil_inputs [get_pins -of_objects $axil_cells -filter "direction == input && is_clock == 0"]
set axil_outputs [get_pins -of_objects $axil_cells -filter "direction == output"]
set core_pins [clock_register_pins clk]
set crossing {}
foreach pin [concat [register_clock_pins $axil_inputs to] [register_clock_pins $axil_outputs from]] {
  if {[lsearch -exact $core_pins $pin] >= 0} {
    lappend crossing $pin
  }
}
set axil_target [mean_arrival $crossing]
puts [format "clock_trunk: %d clk registers cross with axil_clk at %.1f ps, axil_clk registers at %.1f ps" \
  [llength $crossing] $axil_target [mean_arrival $axil_pins]]
set axil_term [$block findBTerm s_axil_aclk]
set axil_box [$axil_term getBBox]
set axil_x [expr {([$axil_box xMin] + [$axil_box xMax]) / 2.0 / $dbu}]
set axil_y [expr {([$axil_box yMin] + [$axil_box yMax]) / 2.0 / $dbu}]

# Stages from the tree's root back towards the pin, one every 20 um. All at the pin, the last
# BUFx2 drove the 140 um to the root with 167 ps of slew at global route.
set axil_root [[lindex [[$axil_term getNet] getITerms] 0] getInst]
lassign [$axil_root getLocation] root_x root_y
set root_x [expr {$root_x / double($dbu)}]
set root_y [expr {$root_y / double($dbu)}]
set axil_span [expr {abs($root_x - $axil_x) + abs($root_y - $axil_y)}]
set stage_delay $first_stage_delay
set stage 0
while {[mean_arrival $axil_pins] + $stage_delay / 2 < $axil_target} {
  set before [mean_arrival $axil_pins]
  set along [expr {$axil_span > 0 ? min(1.0, 20.0 * $stage / $axil_span) : 0.0}]
  delay_stage [$axil_term getNet] $delay_master axil_clock_delay_$stage \
    [expr {$root_x + ($axil_x - $root_x) * $along}] [expr {$root_y + 1.0 + ($axil_y - $root_y) * $along}]
  estimate_parasitics -placement
  set stage_delay [expr {[mean_arrival $axil_pins] - $before}]
  incr stage
  if {$stage_delay <= 0} {
    error "clock_trunk: a delay stage added no delay"
  }
}
puts [format "clock_trunk: %d delay stages on the s_axil_aclk net, its registers at %.1f ps" \
  $stage [mean_arrival $axil_pins]]

# Port registers clocked early. Sign-off holds the registers on port paths within 50 ps of their
# clock's mean arrival, and the partitions' copy of rst_n at the array's centre, where the top's tree
# is shallowest, was 71.8 ps early in run top-signoff-1. So each port register more than
# PORT_SKEW_LIMIT ahead of its clock's mean gets delay stages on its own clock pin. Scan enable is
# held at 0 in the functional mode, and its paths are left out.
set port_skew_limit $::env(PORT_SKEW_LIMIT)
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "scan_en"} {
    lappend inputs $port
  }
}
set port_registers [concat [register_clock_pins $inputs from] [register_clock_pins [all_outputs] to]]
foreach clock {clk axil_clk} {
  set pins {}
  foreach pin [clock_register_pins $clock] {
    if {[lsearch -exact $port_registers $pin] >= 0} {
      lappend pins $pin
    }
  }
  set mean [mean_arrival $pins]

  # A stage on each early register at a time, and one estimate a round
  set stages [dict create]
  set todo $pins
  while {[llength $todo] > 0} {
    set early {}
    foreach pin $todo {
      if {$mean - [get_property $pin arrival_max_rise] > $port_skew_limit} {
        lappend early $pin
      }
    }
    foreach pin $early {
      if {![dict exists $stages $pin]} {
        dict set stages $pin [list [dict size $stages] 0]
      }
      lassign [dict get $stages $pin] index stage
      set iterm [sta::sta_to_db_pin $pin]
      lassign [[$iterm getInst] getLocation] x y
      set name port_${clock}_delay_${index}_$stage
      set inst [odb::dbInst_create $block $delay_master $name]
      trunk_place $inst [expr {$x / double($dbu) + 1.0}] [expr {$y / double($dbu)}]
      [$inst findITerm A] connect [$iterm getNet]
      set out [trunk_net ${name}_net]
      [$inst findITerm Y] connect $out
      $iterm disconnect
      $iterm connect $out
      dict set stages $pin [list $index [expr {$stage + 1}]]
    }
    if {[llength $early] > 0} {
      estimate_parasitics -placement
    }
    set todo $early
  }
  dict for {pin entry} $stages {
    puts [format "clock_trunk: %s %d delay stages, at %.1f ps against a mean of %.1f ps" \
      [get_full_name $pin] [lindex $entry 1] [get_property $pin arrival_max_rise] $mean]
  }
  set delayed [dict size $stages]
  puts [format "clock_trunk: %d %s port registers, mean %.1f ps, %d delayed" [llength $pins] $clock $mean $delayed]
}
