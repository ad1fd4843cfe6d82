# The top timed as its sign-off times it, with the partitions as their timing views (openroad)
#
# One corner a session (VIEW_CORNER), from the top's final database and SPEF and the partition's
# view for the corner in PARTITION_VIEWS. It writes into WORK:
#   reference_CORNER.tcl  the registers that the port budgets count from, for flat timing
#   view_pins_CORNER.txt  worst setup (max) and hold (min) slack at each pin of each partition
#   view_ports_CORNER.txt worst hold slack from each input port of the top
# scripts/flat_timing.tcl writes the same tables from the flat netlist, and
# scripts/view_vs_flat.py compares them.

set corner $::env(VIEW_CORNER)
set work $::env(WORK)
set lib_corner [dict get {slow SS fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

define_corners $corner
suppress_message STA 1212
# The platform's lists name the 211120 libraries. The folder also holds a later copy of the RVT FF
# one (250407), which the flow and sign-off do not read.
foreach lib [glob $platform/asap7sc7p5t_*_{LVT,RVT,SLVT}_${lib_corner}_nldm_2*.lib*] {
  if {[string match *_nldm_250407* $lib]} continue
  read_liberty $lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $platform/$macro.lib
}
read_liberty $::env(PARTITION_VIEWS)/pcbf_part_$corner.lib
read_db $::env(TOP_ODB)
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# Reference registers
set reference {}
foreach {clock words} [list clk $at_clk axil_clk $at_axil_clk] {
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    puts "view_timing: FAIL at $corner, the port budgets of $clock have no reference register"
    exit 1
  }
  dict set reference $clock [get_full_name [lindex $words [expr {$at + 1}]]]
}
set file [open $work/reference_$corner.tcl w]
puts $file "set ::port_reference [list $reference]"
close $file
puts "reference registers: $reference"

# Partition pins. Paths are searched for each pin: an output's two clock-to-output arcs carry
# conditions, and a pin's slack property then reads one of them only.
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
set file [open $work/view_pins_$corner.txt w]
set count 0
foreach inst [get_cells -filter "ref_name == pcbf_part" *] {
  foreach pin [get_pins -of_objects $inst] {
    set name [get_full_name $pin]
    if {[get_property $pin lib_pin_name] eq "clk"} continue
    set direction [get_property $pin direction]
    if {$direction ni {input output}} continue
    foreach side {max min} {
      puts $file "$name $direction $side [worst_through $pin $side]"
    }
    incr count
  }
}
close $file

# Input ports
set file [open $work/view_ports_$corner.txt w]
foreach port [get_ports * -filter "direction == input"] {
  puts $file "[get_full_name $port] [worst_slack [find_timing_paths -from $port -path_delay min]]"
}
close $file

foreach {side check} {max setup min hold} {
  puts [format "view_timing: %s %s worst slack %.1f ps" $corner $check [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}
puts "view_timing: $count partition pins written at $corner"
