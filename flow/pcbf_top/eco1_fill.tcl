# Fill of ECO 1's final database, in a session of its own after the final report (ECO1_ODB,
# ECO1_DEF, RELEASED_FILLERS). filler_placement had not ended after 25 minutes on the ECO's
# database, in the ECO's session or alone, where it fills release 1.0's top in 2 seconds, and so
# had a plain loop that created the released fillers under their own names (FILLER_row_site),
# while 20,000 cells under sequential names took 90 ms. So each released filler that overlaps no
# cell is put back in its place with its master under a sequential name, and the gaps that are
# left, where cells were removed or new ones stand, get fillers of their own, largest first.

read_db $::env(ECO1_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# Occupied spans of each row height
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y 270} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

# Released fillers by row height
set released {}
set handle [open $::env(RELEASED_FILLERS)]
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] name master_name x y orient
  dict lappend released $y [list $x $master_name $orient]
}
close $handle

# Released fillers that overlap no cell, walking both lists in order of x
set kept 0
dict for {y fillers} $released {
  set spans {}
  if {[dict exists $taken $y]} {
    set spans [lsort -integer -index 0 [dict get $taken $y]]
  }
  set next 0
  set count [llength $spans]
  set placed {}
  foreach filler [lsort -integer -index 0 $fillers] {
    lassign $filler x master_name orient
    set master [$db findMaster $master_name]
    set x_end [expr {$x + [$master getWidth]}]
    while {$next < $count && [lindex $spans $next 1] <= $x} {
      incr next
    }
    if {$next < $count && [lindex $spans $next 0] < $x_end} {
      continue
    }
    set inst [odb::dbInst_create $block $master "eco1_fill_$kept"]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend placed [list $x $x_end]
    incr kept
  }
  dict set taken $y [concat $spans $placed]
}

# Gaps left in each row, largest filler first
set masters {}
foreach name {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
    DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L} {
  lappend masters [$db findMaster $name]
}
set added 0
foreach row [$block getRows] {
  set site [[$row getSite] getWidth]
  lassign [$row getOrigin] x_row y
  set x_end [expr {$x_row + [$row getSiteCount] * $site}]
  set spans {}
  if {[dict exists $taken $y]} {
    set spans [lsort -integer -index 0 [dict get $taken $y]]
  }
  set x $x_row
  foreach span [concat $spans [list [list $x_end $x_end]]] {
    lassign $span low high
    set gap_end [expr {min($low, $x_end)}]
    while {$x < $gap_end} {
      foreach master $masters {
        if {$x + [$master getWidth] <= $gap_end} {
          break
        }
      }
      if {$x + [$master getWidth] > $gap_end} {
        break
      }
      set inst [odb::dbInst_create $block $master "eco1_gap_$added"]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr added
      set x [expr {$x + [$master getWidth]}]
    }
    set x [expr {max($x, $high)}]
  }
}
utl::report "eco1_fill: $kept released fillers kept, $added fillers added in the gaps"
global_connect
check_placement
write_db $::env(ECO1_ODB)

# The DEF for the GDS, without routing obstructions, as ORFS's final report writes it
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(ECO1_DEF)
