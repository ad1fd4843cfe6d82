# Clock arrivals at a level's registers and macros at one corner, for scripts/breakdown.py (openroad)

set corner $::env(BREAKDOWN_CORNER)
foreach name {BREAKDOWN_ODB BREAKDOWN_SPEF BREAKDOWN_SDC} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    puts "arrival fail $name is missing or empty"
    exit 1
  }
}

# Cells, SRAMs and the partition's view at the corner, as flat timing reads them
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lib_corner [dict get {slow SS typical TT fast FF} $corner]
define_corners $corner
suppress_msg 1212
foreach lib [glob $platform/asap7sc7p5t_*_{LVT,RVT,SLVT}_${lib_corner}_nldm_2*.lib*] {
  if {[string match *_nldm_250407* $lib]} continue
  read_liberty $lib
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
  read_liberty $platform/$macro.lib
}
if {[info exists ::env(BREAKDOWN_VIEWS)]} {
  set view $::env(BREAKDOWN_VIEWS)/pcbf_part_${corner}.lib
  if {![file isfile $view]} {
    puts "arrival fail $view is missing"
    exit 1
  }
  read_liberty $view
}

read_db $::env(BREAKDOWN_ODB)
read_spef $::env(BREAKDOWN_SPEF)

# Constraints with the tree built, so that the clocks propagate
set ::clock_tree_built 1
read_sdc $::env(BREAKDOWN_SDC)
set_propagated_clock [all_clocks]

# Parasitics. The tree's dummy loads drive nothing, so only drivers with loads count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set partial 0
set floating 0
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
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr unannotated
    } else {
      incr floating
    }
  }
}
puts "arrival annotation $unannotated $partial $floating"

# Late arrival of the rising edge at each clock pin, with the corner's derates
proc arrival_of {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    return ""
  }
  return [list $late $early]
}

# Registers of each clock
set unclocked 0
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {![regexp {^(DFF|SDF|DHL|DLL)} [get_property $cell ref_name]]} continue
  set clocks [get_property $pin clocks]
  set times [arrival_of $pin]
  if {[llength $clocks] == 0 || $times eq ""} {
    incr unclocked
    puts "arrival unclocked [get_full_name $pin]"
    continue
  }
  foreach clock $clocks {
    dict lappend arrivals [get_full_name $clock] [list [get_full_name $pin] {*}$times]
  }
}
dict for {clock entries} $arrivals {
  set sorted [lsort -real -index 1 $entries]
  set late 0.0
  set early 0.0
  foreach entry $entries {
    set late [expr {$late + [lindex $entry 1]}]
    set early [expr {$early + [lindex $entry 2]}]
  }
  set count [llength $entries]
  lassign [lindex $sorted 0] first_pin first
  lassign [lindex $sorted end] last_pin last
  puts [format "arrival registers %s %d %.2f %.2f %.2f %.2f %s %s" $clock $count $first $last \
    [expr {$late / $count}] [expr {$early / $count}] $first_pin $last_pin]
}
puts "arrival unclocked_registers $unclocked"

# Clock pins of the macros and the partitions
foreach cell [get_cells -hierarchical *] {
  set ref [get_property $cell ref_name]
  if {![regexp {^(fakeram|fakeregfile|pcbf_part)} $ref]} continue
  foreach pin [get_pins -of_objects $cell -filter "direction == input && is_clock"] {
    set times [arrival_of $pin]
    set clocks [get_property $pin clocks]
    if {$times eq "" || [llength $clocks] == 0} {
      puts "arrival macro [get_full_name $pin] $ref none"
      continue
    }
    foreach clock $clocks {
      puts [format "arrival macro %s %s %s %.2f %.2f" [get_full_name $pin] $ref [get_full_name $clock] {*}$times]
    }
  }
}
puts "arrival done"
