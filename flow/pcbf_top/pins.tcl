# Pins by interface: samples on the notch's inner edges, the rest on the south edge

source $::env(TOP_FLOW)/geometry.tcl

set block [ord::get_db_block]

# Port names matching a pattern, in bus order
proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Places pins on every step-th track of a layer, from a start coordinate along
# an edge. The pin reaches from the edge into the block by reach (um), and a
# negative reach points south or west.
proc place_pin_row {names layer edge start step reach} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set first [ord::microns_to_dbu $start]
  set index 0
  while {[lindex $tracks $index] < $first} {
    incr index
  }
  foreach name $names {
    set along [ord::dbu_to_microns [lindex $tracks $index]]
    set across [expr {$edge + $reach / 2.0}]
    if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
      place_pin -pin_name $name -layer $layer -location [list $along $across] -pin_size [list $width [expr {abs($reach)}]]
    } else {
      place_pin -pin_name $name -layer $layer -location [list $across $along] -pin_size [list [expr {abs($reach)}] $width]
    }
    incr index $step
  }
}

set reach 0.2
set track [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M5] getPitch]]

# Samples enter on the notch's west and south edges, starting 1 um from its
# inner corner, where the input registers sit
set samples [concat [ports s_axis_tvalid] [ports s_axis_tuser*] [ports s_axis_tdata*]]
set half [expr {[llength $samples] / 2}]
place_pin_row [lrange $samples 0 [expr {$half - 1}]] M4 $notch_x [expr {$notch_y + 1.0}] 4 -$reach
place_pin_row [lrange $samples $half end] M5 $notch_y [expr {$notch_x + 1.0}] 4 -$reach

# Clock, reset and the clk chains' scan pins at the mouth of the vertical channel, clk in the middle.
# Chain 11, on s_axil_aclk, has its pins in the foot with the AXI4-Lite pins: from the mouth, its
# scan_out[11] wire ran past u_part1, where no buffer can stand, at 173.6 ps of slew at SS
# (top-signoff-2).
set axil_scan {scan_in[11] scan_out[11]}
set mouth [concat [lsearch -all -inline -exact -not [ports scan_in*] {scan_in[11]}] [ports rst_n] \
  [ports clk] [ports scan_en] [lsearch -all -inline -exact -not [ports scan_out*] {scan_out[11]}]]
set mouth_start [expr {$centre_x - [llength $mouth] * 6 * $track / 2}]
place_pin_row $mouth M5 0 $mouth_start 6 $reach

# Beam powers and AXI4-Lite in the foot, south of the hub
set powers [ports m_axis_*]
set control [concat [ports s_axil_aclk] [ports s_axil_aresetn] [ports s_axil_aw*] [ports s_axil_w*] \
  [ports s_axil_b*] [ports {s_axil_ar[var]*}] [ports s_axil_r*] $axil_scan]
place_pin_row $powers M5 0 [expr {$array_east + 10.0}] 12 $reach
place_pin_row $control M5 0 [expr {$array_east + 10.0 + [llength $powers] * 12 * $track + 10.0}] 12 $reach

# Every port must have been placed above
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}
