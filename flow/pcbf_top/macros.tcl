# Partitions in a 2 x 2 array, corner-turn SRAMs below the notch's inner corner

source $::env(TOP_FLOW)/geometry.tcl

set block [ord::get_db_block]

# Partitions
dict for {name place} $partition_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getMaster] ne $partition_master} {
    error "$name is not a pcbf_part instance"
  }
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# Channels as placed, held to the specification's ceiling
proc box {name} {
  return [[[ord::get_db_block] findInst $name] getBBox]
}
set channels [dict create \
  "vertical channel south" [expr {[[box u_part1] xMin] - [[box u_part0] xMax]}] \
  "vertical channel north" [expr {[[box u_part3] xMin] - [[box u_part2] xMax]}] \
  "spine west" [expr {[[box u_part2] yMin] - [[box u_part0] yMax]}] \
  "spine east" [expr {[[box u_part3] yMin] - [[box u_part1] yMax]}]]
dict for {name width} $channels {
  set width [ord::dbu_to_microns $width]
  puts [format "%s: %.3f um" $name $width]
  if {$width > $channel_limit} {
    error "$name is $width um wide"
  }
}

# Corner-turn SRAMs in two pairs, each pair's pins facing a shared channel,
# with room for the input registers between their tops and the notch. Their
# pins are M4 stubs on one long edge, so none is turned by 90 degrees.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
  error "expected 4 corner-turn SRAMs, found [llength $srams]"
}
set sram_master [[ord::get_db] findMaster fakeram_256x128]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set pin_channel 14.0
set pair_gap 6.0
set sram_y [expr {$notch_y - $sram_gap - $sram_height}]
set x [expr {$array_east + 8.0}]
foreach {west east} $srams {
  place_macro -macro_name $west -location [list $x $sram_y] -orientation MY
  set x [expr {$x + $sram_width + $pin_channel}]
  place_macro -macro_name $east -location [list $x $sram_y] -orientation R0
  set x [expr {$x + $sram_width + $pair_gap}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

source $::env(TOP_FLOW)/regions.tcl
