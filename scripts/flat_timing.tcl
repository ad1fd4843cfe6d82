# Flat timing of the top with the partition's netlist and parasitics in each of its four copies (sta)
#
# One corner a session, named by FLAT_CORNER, because with several loaded a clock's latency mixes
# them. The constraints read the corner's name to apply the ageing derate at slow.

set corner $::env(FLAT_CORNER)
set inputs {}
foreach name {TOP_NETLIST TOP_SPEF PART_NETLIST PART_SPEF FLAT_SDC FLAT_REFERENCE} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    puts "flat_timing: FAIL at $corner, $name is missing or empty"
    exit 1
  }
  dict set inputs $name $::env($name)
}

# Cells and macros at the corner. Warning 1212 is the kit's own, on arcs between the outputs of its
# adder cells.
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lib_corner [dict get {slow SS fast FF} $corner]
define_corners $corner
suppress_msg 1212
# The platform's lists name the 211120 libraries. The folder also holds a later copy of the RVT FF
# one (250407), which the flow and sign-off do not read.
foreach lib [glob $platform/asap7sc7p5t_*_{LVT,RVT,SLVT}_${lib_corner}_nldm_2*.lib*] {
  if {[string match *_nldm_250407* $lib]} continue
  read_liberty $lib
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
  read_liberty $platform/$macro.lib
}

# Netlists and parasitics
read_verilog [dict get $inputs PART_NETLIST]
read_verilog [dict get $inputs TOP_NETLIST]
link_design -no_black_boxes pcbf_top
read_spef [dict get $inputs TOP_SPEF]
foreach copy {u_part0 u_part1 u_part2 u_part3} {
  read_spef -path $copy [dict get $inputs PART_SPEF]
}

# The top's constraints with the tree built, so that clocks propagate. The port budgets count from
# the registers that the top's own timing with the partitions' views chose (scripts/view_timing.tcl,
# in FLAT_REFERENCE), since the mean taken here would take in the partitions' registers as well.
# The constraints derate only the top's own SRAMs, so the partition's macros get theirs from the same
# file afterwards.
set ::clock_tree_built 1
source [dict get $inputs FLAT_REFERENCE]
read_sdc [dict get $inputs FLAT_SDC]
set_propagated_clock [all_clocks]
set typical_only_macros {fakeram_256x64 fakeregfile_64x64}
source constraints/longlife.tcl

# Paths
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# Parasitics. A port that drives nothing has no wire to extract, so only drivers with loads count.
set findings {}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set floating 0
set partial 0
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
    set section [expr {$partially eq "" ? "none" : "partial"}]
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    if {$section eq "partial"} {
      incr partial
      continue
    }
    if {[get_ports -quiet $driver] ne ""} {
      set net [get_nets -quiet $driver]
    } else {
      set net [get_nets -quiet -of_objects [get_pins -quiet $driver]]
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr unannotated
    } else {
      incr floating
    }
  }
}
puts "drivers without parasitics $unannotated, with some loads without $partial, driving nothing $floating"
if {$unannotated + $partial > 0} {
  lappend findings "[expr {$unannotated + $partial}] drivers without parasitics"
}

# Endpoints without a check
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
set free_endpoints 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $unconstrained -> free_endpoints
puts "unconstrained endpoints $free_endpoints"
if {$free_endpoints > 0} {
  puts $unconstrained
  lappend findings "$free_endpoints unconstrained endpoints"
}

# Worst setup and hold slack
foreach {side check} {max setup min hold} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts [format "%s %s worst slack %.1f ps, total negative %.1f ps" $corner $check $slack $total]
  if {$slack < 0} {
    lappend findings [format "%s slack %.1f ps" $check $slack]
  }
}

# Worst setup (max) and hold (min) slack through each pin of each partition, and hold from each
# input port, for the comparison with the views (scripts/view_vs_flat.py). Paths are searched for
# each pin, since a pin's slack property did not always match its worst path.
proc worst_slack {paths} {
  set worst INF
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "INF" || $slack < $worst} { set worst $slack }
  }
  return $worst
}
proc worst_through {pin side} {
  return [worst_slack [find_timing_paths -through $pin -path_delay $side]]
}
if {[info exists ::env(FLAT_WORK)]} {
  set table [open $::env(FLAT_WORK)/flat_pins_$corner.txt w]
  set count 0
  foreach copy {u_part0 u_part1 u_part2 u_part3} {
    foreach pin [get_pins $copy/*] {
      set name [get_full_name $pin]
      set direction [get_property $pin direction]
      if {$name eq "$copy/clk" || $direction ni {input output}} continue
      foreach side {max min} {
        puts $table "$name $direction $side [worst_through $pin $side]"
      }
      incr count
    }
  }
  close $table
  set table [open $::env(FLAT_WORK)/flat_ports_$corner.txt w]
  foreach port [get_ports * -filter "direction == input"] {
    puts $table "[get_full_name $port] [worst_slack [find_timing_paths -from $port -path_delay min]]"
  }
  close $table
  puts "partition pins written $count"
}

if {[llength $findings]} {
  puts "flat_timing: FAIL at $corner, [join $findings {, }]"
  exit 1
}
puts "flat_timing: PASS at $corner"
