# One mode of the hand-over package at one corner, in plain sta (run by scripts/check_package.sh)

set package $::env(PACKAGE)
set mode $::env(MODE)
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Cells at the corner, the kit's own list. A glob would also take a later SIMPLE_RVT_FF file that
# neither the flow nor sign-off reads. Warning 1212 is the kit's, on its adder cells.
set lib_corner [dict get {slow SS fast FF} $corner]
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_${lib_corner}_nldm_211120.lib.gz INVBUF_${vt}_${lib_corner}_nldm_220122.lib.gz \
                  OA_${vt}_${lib_corner}_nldm_211120.lib.gz \
                  SIMPLE_${vt}_${lib_corner}_nldm_211120.lib.gz] {
    read_liberty $platform/asap7sc7p5t_$name
  }
}
# Sequential cells from the package's copies (icg_liberty.sh), whose clock gates pass the clock in
# shift
foreach vt {RVT LVT SLVT} {
  read_liberty $::env(SEQ_LIBERTY)/asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $platform/$macro.lib
}
read_liberty $package/pcbf_part_$corner.lib

# Top with the partitions as their views
read_verilog $package/6_final.v
link_design pcbf_top
read_spef $package/6_final.spef

# Constraints
set pcbf_role $corner
read_sdc $package/pcbf_top.$mode.sdc

# Worst slack
foreach {side check} {max setup min hold} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  puts [format "check_package: %s %s %s worst slack %.1f ps" $mode $corner $check $slack]
}

# Clock insertion at the reference registers, read after the slack because the arrival properties
# crash the timer before its first search
foreach clock {clk axil_clk} {
  if {![info exists ${clock}_reference]} {
    puts "check_package: $mode $corner names no reference register for $clock"
    continue
  }
  set pin [set ${clock}_reference]
  puts [format "check_package: %s %s %s insertion at %s early %.1f ps late %.1f ps" $mode $corner $clock \
          [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# Endpoints without a check. The report's own warning line is left out of the log, which the
# shell script reads for warnings.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [string trim [sta::redirect_string_end]]
set count [expr {$report eq "" ? 0 : [llength [split $report "\n"]]}]
regexp {There (?:is|are) (\d+) unconstrained endpoint} $report -> count
puts "check_package: $mode $corner unconstrained endpoints $count"
foreach line [lrange [split $report "\n"] 1 end] {
  puts "  [string trim $line]"
}

# Drivers with loads but without parasitics. Ports and dummy clock loads that drive nothing have
# no wire to extract.
proc load_count {driver} {
  if {[get_ports -quiet $driver] ne ""} {
    set net [get_nets -quiet $driver]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $driver]]
  }
  if {$net in {"" NULL}} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set unannotated 0
set section ""
foreach line [split $report "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partially]} {
    set section [expr {$partially eq "" ? "none" : "partial"}]
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    if {$section eq "partial" || [load_count $driver] > 0} {
      puts "check_package: $mode $corner no parasitics for $driver"
      incr unannotated
    }
  }
}
puts "check_package: $mode $corner drivers without parasitics $unannotated"

puts "check_package: $mode $corner session done"
