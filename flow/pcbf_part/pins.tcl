# Partition pins at the north-east corner (FOOTPRINT_TCL)
#
# The north-east corner of every copy faces the centre of the array. The north edge faces the spine,
# which brings the broadcast, and the east edge faces the vertical channel, which brings the clock,
# reset, scan and the centre logic's configuration and step grants. Pins sit every fourth track,
# so that the top can reach each one on its own track from the channel.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set right [expr {double([$die xMax]) / $micron}]
set top [expr {double([$die yMax]) / $micron}]

set pitch 0.192
set corner_gap 1.2

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# North edge on M5 tracks (x = 0.012 + 0.048 n), westwards from the corner
set x [expr {$right - $corner_gap}]
set x [expr {0.012 + 0.048 * floor(($x - 0.012) / 0.048)}]
foreach name [ports_matching {bc_valid bc_start bc_dump bc_channel* bc_data*}] {
  place_pin -pin_name $name -layer M5 -location [list $x $top] -force_to_die_boundary
  set x [expr {$x - $pitch}]
}

# East edge on M4 tracks (y = 0.012 + 0.048 n), southwards from the corner, clock first
set y [expr {$top - $corner_gap}]
set y [expr {0.012 + 0.048 * floor(($y - 0.012) / 0.048)}]
set east {clk rst_n bp_grant bp_first bp_valid bp_data* cfg_wr_valid cfg_wr_addr* cfg_wr_strb*
  cfg_wr_data* cfg_rd_valid cfg_rd_addr* cfg_rd_done cfg_rd_data* id_strap* scan_en scan_in* scan_out*}
foreach name [ports_matching $east] {
  place_pin -pin_name $name -layer M4 -location [list $right $y] -force_to_die_boundary
  set y [expr {$y - $pitch}]
}

# Every signal port must be placed here, since the flow's pin placer is skipped
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}
