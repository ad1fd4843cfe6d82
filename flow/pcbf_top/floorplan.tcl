# Scan flops, the notch and the rows

# The swap recreates every register, so it comes before any script holds them
source $::env(SCRIPTS)/scan_swap.tcl

source $::env(TOP_FLOW)/geometry.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# The notch is kept free of our wires on every layer. It has no rows either,
# and gets its placement blockage after global placement.
set notch [list [ord::microns_to_dbu $notch_x] [ord::microns_to_dbu $notch_y] [$die xMax] [$die yMax]]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}

# Rows end at the notch's west edge. The row just below the notch ends there
# too, since its upper rail would lie half inside the notch.
set notch_x_dbu [ord::microns_to_dbu $notch_x]
set rows_top [ord::microns_to_dbu [expr {$notch_y - $row_height}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $rows_top || [$box xMax] <= $notch_x_dbu} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set sites [expr {($notch_x_dbu - [$box xMin]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites [$site getWidth]
}
