# Slews and hold slacks of one level at one corner, in the flow's view of a stage or in sign-off's
# view of the final layout, for scripts/stage_gap.py (openroad)

proc gap_fail {message} {
  puts "stage_gap: FAIL $message"
  exit 1
}

proc gap_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    gap_fail "$name is not set"
  }
  return $::env($name)
}

proc gap_file {name} {
  set path [gap_setting $name]
  if {![file isfile $path] || [file size $path] == 0} {
    gap_fail "$name $path is missing or empty"
  }
  return [file normalize $path]
}

# Settings
set view [gap_setting GAP_VIEW]
set corner [gap_setting GAP_CORNER]
if {$view ni {flow signoff}} {
  gap_fail "GAP_VIEW is $view, not flow or signoff"
}
if {$corner ni {slow fast}} {
  gap_fail "GAP_CORNER is $corner, not slow or fast"
}
set odb [gap_file GAP_ODB]
set sdc [gap_file GAP_SDC]
set table_path [file normalize [gap_setting GAP_TABLE]]
set project [file normalize [file dirname [info script]]/..]
set platform [gap_setting FLOW_HOME]/platforms/asap7
set lib_corner [dict get {slow SS fast FF} $corner]
if {$view eq "flow"} {
  set estimate [gap_setting GAP_ESTIMATE]
  if {$estimate ni {global_routing placement}} {
    gap_fail "GAP_ESTIMATE is $estimate, not global_routing or placement"
  }
  set layer_rc [gap_file LAYER_PARASITICS_FILE]
  if {$estimate eq "global_routing"} {
    set route_setup [gap_file PRE_GLOBAL_ROUTE_TCL]
  }
} else {
  set spef [gap_file GAP_SPEF]
}
set partition_view ""
if {[info exists ::env(GAP_VIEWS)]} {
  set partition_view $::env(GAP_VIEWS)/pcbf_part_${corner}.lib
  if {![file isfile $partition_view]} {
    gap_fail "partition view $partition_view is missing"
  }
}

# Libraries. The flow reads the LVT and SLVT cells that it maps to, and sign-off also the RVT ones.
# The folder also holds a later copy of the RVT FF library (250407), which neither reads.
set flavours [expr {$view eq "flow" ? "{LVT,SLVT}" : "{LVT,RVT,SLVT}"}]
define_corners $corner
suppress_msg 1212
set pattern asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${flavours}_${lib_corner}_nldm_2*.lib*
set libraries [glob -nocomplain $platform/lib/NLDM/$pattern]
if {[llength $libraries] == 0} {
  gap_fail "no $lib_corner libraries in $platform/lib/NLDM"
}
foreach library $libraries {
  if {![string match *_nldm_250407* $library]} {
    read_liberty $library
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
if {$partition_view ne ""} {
  read_liberty $partition_view
}
read_db $odb

# The flow's view: the stage's written constraints, the flow's wire RC, and the stage's estimate, as
# the repair at that stage reads them
if {$view eq "flow"} {
  set ::env(PLATFORM_DIR) $platform
  read_sdc $sdc
  source $layer_rc
  if {$estimate eq "global_routing"} {
    if {![grt::have_routes]} {
      gap_fail "$odb holds no global routes"
    }
    source $route_setup
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -$estimate
}

# Sign-off's view: the extracted wires, and the mode's constraints read from the project with the
# corner's role, so that the ageing derate applies at the slow corner only. The SPEF is read again
# after the constraints, because their clock arrivals fix each net's reduced model.
proc gap_read_spef {path} {
  set file [open $path]
  set divider /
  while {[gets $file line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $file
  sta::set_path_divider $divider
  read_spef $path
  sta::set_path_divider /
}
if {$view eq "signoff"} {
  gap_read_spef $spef
  set ::env(SIGNOFF_CORNER) $lib_corner
  set ::env(SIGNOFF_ROLE) $corner
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  set here [pwd]
  cd $project
  source $sdc
  cd $here
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
  gap_read_spef $spef
}

set table [open $table_path w]
proc emit {args} {
  puts $::table [join $args \t]
}
emit session $view $corner $odb $sdc [expr {$view eq "flow" ? $estimate : $spef}]
foreach name {GAP_VIEWS LAYER_PARASITICS_FILE CLOCK_WIRE_LAYER PRE_GLOBAL_ROUTE_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER
              MIN_CLK_ROUTING_LAYER TOP_FLOW PARTITION_SLOW_VIEW CLOCK_TRUNK_CELL} {
  if {[info exists ::env($name)]} {
    emit setting $name $::env($name)
  }
}

# Parasitics. A driver without loads has no wire to annotate, so only drivers with loads count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set unannotated 0
set partial 0
set floating 0
set found 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partially]} {
    set section [expr {$partially eq "" ? "none" : "partial"}]
    incr found
  } elseif {[regexp {^ (\S+)$} $line -> driver] && $section ne ""} {
    if {$section eq "partial"} {
      incr partial
      continue
    }
    if {[get_ports -quiet $driver] ne ""} {
      set net [get_nets -quiet $driver]
    } else {
      set net [get_nets -quiet -of_objects [get_pins -quiet $driver]]
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr unannotated
    } else {
      incr floating
    }
  } elseif {[string trim $line] ne ""} {
    gap_fail "unparsed line in the parasitic annotation report: $line"
  }
}
if {$found != 2} {
  gap_fail "the parasitic annotation report has $found of its 2 counts"
}
emit annotation $unannotated $partial $floating
puts "stage_gap: $view $corner, drivers without parasitics $unannotated, partly $partial, driving nothing $floating"
if {$view eq "signoff" && $unannotated + $partial > 0} {
  gap_fail "[expr {$unannotated + $partial}] drivers with loads have no parasitics in $spef"
}

foreach side {max min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  emit worst $side [format %.3f $worst]
  puts [format "stage_gap: %s %s worst %s slack %.2f ps" $view $corner $side $worst]
}

# Cells
foreach instance [get_cells *] {
  emit cell [get_full_name $instance] [[[sta::sta_to_db_inst $instance] getMaster] getName]
}

# Pins: direction, clock network, constant, the larger of rise and fall slew, net and its wire
set nets {}
foreach pin [get_pins -hierarchical *] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} {
    continue
  }
  set net_name [get_full_name $net]
  dict set nets $net_name $net
  set constant [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
  emit pin [get_full_name $pin] [get_property $pin direction] [sta::is_clock $pin] $constant \
    [format %.3f [get_property $pin slew_max]] $net_name
}
foreach port [all_inputs] {
  emit port [get_full_name $port] input
}
foreach port [all_outputs] {
  emit port [get_full_name $port] output
}
set scene [sta::cmd_scene]
dict for {net_name net} $nets {
  emit net $net_name [format %.3f [expr {[$net wire_capacitance $scene max] * 1e15}]]
}

# Wire by layer, from the global routes or the detailed routes
set wires_path [file rootname $table_path].wires.csv
file delete $wires_path
suppress_message GRT 237
suppress_message GRT 240
if {$view eq "flow" && $estimate eq "global_routing"} {
  report_wire_length -net [get_nets *] -global_route -verbose -file $wires_path
} elseif {$view eq "signoff"} {
  report_wire_length -net [get_nets *] -detailed_route -verbose -file $wires_path
}

# Clock drivers from a clock pin up to the source, nearest first: each tree cell's output pin, up
# through buffers, inverters and clock gates
set ::chains {}
proc clock_chain {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} {
    return {}
  }
  set net_name [get_full_name $net]
  if {[dict exists $::chains $net_name]} {
    return [dict get $::chains $net_name]
  }
  set chain {}
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 1} {
    set chain [list $driver]
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      if {[sta::is_clock $input]} {
        set chain [concat $chain [clock_chain $input]]
        break
      }
    }
  }
  dict set ::chains $net_name $chain
  return $chain
}

# Clock pin of the register or macro that holds a pin
proc clock_pin {pin} {
  foreach input [get_pins -quiet -of_objects [get_cells -quiet -of_objects $pin] -filter "direction == input"] {
    if {[sta::is_clock $input]} {
      return $input
    }
  }
  return ""
}

# Reference register of each port's delay, as the constraints stand in the session
set written [file rootname $table_path].sdc
write_sdc -no_timestamp $written
set references {}
set reference_clocks {}
set file [open $written]
set pattern {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*}
append pattern {-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]}
foreach line [split [read $file] \n] {
  if {[regexp $pattern $line -> clock pin port]} {
    dict set references $port $pin
    dict set reference_clocks $clock $pin
  }
}
close $file

# Hold, one path for every endpoint: slack, startpoint, the path's pins, and the capture clock's
# latency below the last tree cell that it shares with the launch clock (max arrival, rise). The
# paths are read out first, because an arrival asked for afterwards frees them.
set ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
  lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] \
    [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]]
}
foreach end $ends {
  lassign $end endpoint slack startpoint pins
  set capture ""
  if {[get_ports -quiet $endpoint] eq ""} {
    set capture [clock_pin [get_pins $endpoint]]
  } elseif {[dict exists $references $endpoint]} {
    set capture [get_pins [dict get $references $endpoint]]
  }
  set launch ""
  if {[get_ports -quiet $startpoint] ne ""} {
    if {[dict exists $references $startpoint]} {
      set launch [get_pins [dict get $references $startpoint]]
    }
  } else {
    set launch [clock_pin [get_pins $startpoint]]
  }
  set unshared ""
  set capture_chain {}
  set launch_chain {}
  if {$capture ne ""} {
    set capture_chain [clock_chain $capture]
    if {$launch ne ""} {
      set launch_chain [clock_chain $launch]
    }
    set common ""
    foreach driver $capture_chain {
      if {$driver in $launch_chain} {
        set common $driver
        break
      }
    }
    set unshared [get_property $capture arrival_max_rise]
    if {$common ne ""} {
      set unshared [expr {$unshared - [get_property $common arrival_max_rise]}]
    }
    set unshared [format %.3f $unshared]
  }
  emit hold $endpoint [format %.3f $slack] $startpoint $unshared [join $pins " "] \
    [join [lmap driver $capture_chain {get_full_name $driver}] " "] \
    [join [lmap driver $launch_chain {get_full_name $driver}] " "]
}
dict for {clock pin} $reference_clocks {
  emit reference $clock $pin [format %.3f [get_property [get_pins $pin] arrival_max_rise]]
}
emit end
close $table
puts "stage_gap: $view $corner, [llength $ends] hold endpoints written to $table_path"
