# Floorplan numbers of the top, derived from the partition abstract

set partition_master [[ord::get_db] findMaster pcbf_part]
if {$partition_master eq "NULL"} {
  error "pcbf_part abstract is not loaded"
}
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]

set site_width 0.054
set row_height 0.270

# The core and the array keep this far inside the die, because pdngen drops
# the vias of rails that lie on the die's edge. It is a whole number of rows,
# sites and M4 and M5 tracks.
set margin 2.16

# place_macro moves a mirrored copy by up to one track to put its pins on the
# tracks, so we aim a little under the specification's 12 um channel
set channel_limit 12.0
set channel 11.9
set hub_column 25.0

# Room between the notch and the corner-turn SRAMs for the input registers
set sram_gap 12.0

# Partition array in the west, with the spine and the vertical channel
set array_width [expr {2 * $partition_width + $channel}]
set array_height [expr {2 * $partition_height + $channel}]
set array_east [expr {$margin + $array_width}]
set centre_x [expr {$margin + $partition_width + $channel / 2}]
set centre_y [expr {$margin + $partition_height + $channel / 2}]

# Die is the bounding box of the L. The notch in the north-east corner takes
# 30% of its width and 35% of its height, and the hub column lies between
# the array and the notch. The height leaves 0.1 um for the snap of the north
# row of partitions.
set die_width [format %.3f [expr {ceil(($array_east + $hub_column) / 0.7 / $site_width) * $site_width}]]
set die_height [format %.3f [expr {ceil(($array_height + 2 * $margin + 0.1) / $row_height) * $row_height}]]
set notch_x [format %.3f [expr {round(0.7 * $die_width / $site_width) * $site_width}]]
set notch_y [format %.3f [expr {round(0.65 * $die_height / $row_height) * $row_height}]]

# Partition origins and orientations, each pin corner facing the centre
set east_column [expr {$margin + $partition_width + $channel}]
set north_row [expr {$margin + $partition_height + $channel}]
set partition_places [dict create \
  u_part0 [list $margin $margin R0] \
  u_part1 [list $east_column $margin MY] \
  u_part2 [list $margin $north_row MX] \
  u_part3 [list $east_column $north_row R180]]
