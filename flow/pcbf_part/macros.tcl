# Banks and steering table (MACRO_PLACEMENT_TCL)
#
# The eight banks line the west and south edges, far from the pin corner: three stacked on the west
# edge and five in a row on the south edge. Their pins are M4 stubs on one side, so no bank is
# turned by 90 degrees. R0 puts the pins on the west, MY on the east, and the banks are paired so
# that pins face a shared access channel, which also holds the hold buffers of the bank inputs.
# Going round the L from the north-west corner, banks 0 to 7 are placed in order.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $micron}]
set core_y [expr {double([$core yMin]) / $micron}]
set core_width [expr {double([$core dx]) / $micron}]
set core_height [expr {double([$core dy]) / $micron}]

proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

set banks [instances_of fakeram_256x64]
if {[llength $banks] != 8} {
  error "expected 8 banks, found [llength $banks]"
}
set bank_width 16.72
set bank_height 42.0

# West edge, pins facing east into the core. The lowest bank is the south row's corner.
set west_pitch [expr {($core_height - $bank_height) / 2}]
foreach bank [lrange $banks 0 2] row {2 1 0} {
  place_macro -macro_name $bank -orientation MY \
    -location [list $core_x [expr {$core_y + $row * $west_pitch}]]
}

# South edge: the corner bank and S1 share the first channel, S2 and S3 the second, S4 and S5 the
# third, and S1-S2 and S3-S4 stand back to back
set channel [expr {($core_width - 6 * $bank_width) / 3}]
set x [expr {$core_x + $bank_width + $channel}]
foreach bank [lrange $banks 3 7] orientation {R0 MY R0 MY R0} {
  place_macro -macro_name $bank -orientation $orientation -location [list $x $core_y]
  set x [expr {$x + $bank_width}]
  if {$orientation eq "MY"} {
    set x [expr {$x + $channel}]
  }
}

# Steering table in the middle of the logic, between the banks and the pin corner, where the beam
# lanes that read it are placed
set table [instances_of fakeregfile_64x64]
set logic_x [expr {$core_x + $bank_width + ($core_width - $bank_width) / 2}]
set logic_y [expr {$core_y + $bank_height + ($core_height - $bank_height) / 2}]
place_macro -macro_name [lindex $table 0] -orientation R0 \
  -location [list [expr {$logic_x - 4.18}] [expr {$logic_y - 14.0}]]

# Keep-outs of 2 um round every macro, as wide as the rows that tapcell cuts round them
set halo [expr {int(2.0 * $micron)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

utl::report "Banks: channels of [format %.2f $channel] um on the south edge"
