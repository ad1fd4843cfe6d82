# After global placement: scan chains by location, and the notch's placement blockage

source $::env(SCRIPTS)/scan_stitch.tcl

# The global placer counts every placement blockage in full against the free
# area of a region, wherever the blockage lies, which made the centre region's
# utilization negative and the placement diverge. So the notch gets its
# blockage only now, and until now its lack of rows keeps cells out.
source $::env(TOP_FLOW)/geometry.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
odb::dbBlockage_create $block [ord::microns_to_dbu $notch_x] [ord::microns_to_dbu $notch_y] [$die xMax] [$die yMax]
