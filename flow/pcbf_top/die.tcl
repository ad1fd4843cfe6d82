# Die and core of the top, sized from the partition abstract before the floorplan is made

source $::env(TOP_FLOW)/geometry.tcl

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts "Die $die_width x $die_height um, notch from ($notch_x, $notch_y)"
