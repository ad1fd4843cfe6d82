# Slew on the clock network of a routed level against the SDC's clock-path limit (openroad), at
# one corner and one mode a session
#
# OpenSTA 3.1.0, in the flow and in sign-off, leaves set_max_transition -clock_path out of its slew
# checks: report_check_types -max_slew reports no clock pin against that limit, only against the
# design's. So this check reads the limit from the mode's SDC itself and compares the slew of every
# instance pin that the timer puts on a clock network (sta::is_clock) with it, the partitions' clock
# pins at the top included. Clock ports take the SDC's driving cell and are left out.
#
# Environment: CS_ODB, CS_SPEF, CS_SDC, CS_CORNER (slow, typical or fast), and at the top
# CS_PARTITION_VIEWS, the folder with the partition's timing views. The verdict is the last line,
# 'clock_slew: PASS ...' or 'clock_slew: FAIL ...'.

proc fail {message} {
  puts "clock_slew: FAIL, $message"
  exit 1
}

foreach name {CS_ODB CS_SPEF CS_SDC CS_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {CS_ODB CS_SPEF CS_SDC} {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    fail "$::env($name) is missing or empty"
  }
}
set corner $::env(CS_CORNER)
if {![dict exists {slow SS typical TT fast FF} $corner]} {
  fail "unknown corner $corner"
}
set lib_corner [dict get {slow SS typical TT fast FF} $corner]

# The clock-path limit, as the SDC states it for every clock it names
set limit ""
set sdc_file [open $::env(CS_SDC)]
foreach line [split [read $sdc_file] "\n"] {
  if {[regexp {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)\s} $line -> value]} {
    if {$limit ne "" && $value != $limit} {
      fail "$::env(CS_SDC) states two clock-path limits, $limit and $value ps"
    }
    set limit $value
  }
}
close $sdc_file
if {$limit eq ""} {
  fail "$::env(CS_SDC) states no clock-path limit (set_max_transition -clock_path)"
}

# Cells and macros at the corner. Warning 1212 is the kit's own, on arcs between the outputs of its
# adder cells. The platform's lists name the 211120 libraries; the folder also holds a later copy of
# the RVT FF one (250407), which the flow and sign-off do not read.
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners $corner
suppress_msg 1212
foreach lib [glob $platform/asap7sc7p5t_*_{LVT,RVT,SLVT}_${lib_corner}_nldm_2*.lib*] {
  if {[string match *_nldm_250407* $lib]} continue
  read_liberty $lib
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
  read_liberty $platform/$macro.lib
}
if {[info exists ::env(CS_PARTITION_VIEWS)]} {
  set view $::env(CS_PARTITION_VIEWS)/pcbf_part_$corner.lib
  if {![file isfile $view]} {
    fail "$view is missing"
  }
  read_liberty $view
}

read_db $::env(CS_ODB)
read_spef $::env(CS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CS_SDC)
set_propagated_clock [all_clocks]

# Every instance pin on a clock network, and the worst of its rising and falling slews
set over {}
set checked 0
set worst_pin ""
set worst 0.0
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    fail "no slew for [get_full_name $pin]"
  }
  incr checked
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    lappend over [list [get_full_name $pin] $slew]
  }
}
if {$checked == 0} {
  fail "no pin is on a clock network"
}

set mode [file rootname [file tail $::env(CS_SDC)]]
set over [lsort -real -decreasing -index 1 $over]
foreach entry [lrange $over 0 19] {
  lassign $entry name slew
  puts [format "clock_slew: over %s %.1f ps, limit %s ps" $name $slew $limit]
}
if {[llength $over] > 0} {
  puts [format "clock_slew: FAIL, %s at %s: %d of %d clock pins over %s ps, worst %s %.1f ps" \
    $mode $corner [llength $over] $checked $limit $worst_pin $worst]
  exit 1
}
puts [format "clock_slew: PASS, %s at %s: %d clock pins at most %s ps, worst %s %.1f ps" \
  $mode $corner $checked $limit $worst_pin $worst]
