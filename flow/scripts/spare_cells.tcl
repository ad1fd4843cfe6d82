# Spare cells for metal-only changes, one cluster a tile of a grid over the rows (POST_RESIZE_TCL)

set block [ord::get_db_block]
set design [$block getName]

# Settings by level: tile pitch (um), cluster cells (LVT), least cluster count, most area (um2)
set defaults {
  pcbf_part {pitch 16.2 cells {INVx2 NAND2x1 NOR2x1 AOI21x1 OAI21x1 BUFx2 BUFx4f} minimum 80 area 78.0}
  pcbf_top {pitch 48.0 cells {INVx2 NAND2x1 NOR2x1 AOI21x1 OAI21x1 BUFx2 BUFx4f} minimum 32 area 32.0}
}
if {![dict exists $defaults $design]} {
  error "spare_cells: no settings for $design"
}
set settings [dict get $defaults $design]
set variables {pitch SPARE_PITCH cells SPARE_CELLS minimum SPARE_MIN_CLUSTERS area SPARE_MAX_AREA}
foreach {key variable} $variables {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    dict set settings $key $::env($variable)
  }
}
set pitch [dict get $settings pitch]
set minimum [dict get $settings minimum]
set max_area [dict get $settings area]
if {![string is double -strict $pitch] || $pitch <= 0} {
  error "spare_cells: SPARE_PITCH '$pitch' is not a positive length in um"
}
if {![string is integer -strict $minimum] || ![string is double -strict $max_area]} {
  error "spare_cells: SPARE_MIN_CLUSTERS '$minimum' or SPARE_MAX_AREA '$max_area' is not a number"
}

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spare_cells: $design already holds spare cells, e.g. [$inst getName]"
  }
}

# Masters. A spare flip-flop would stop the tree builder and the scan scripts, so none is allowed.
set flavour _ASAP7_75t_L
set cells {}
foreach name [dict get $settings cells] {
  set master [[ord::get_db] findMaster $name$flavour]
  if {$master eq "NULL"} {
    error "spare_cells: no master $name$flavour"
  }
  if {[$master isSequential] || [$master getType] ne "CORE"} {
    error "spare_cells: $name$flavour is not a combinational core cell, and spares hold no register"
  }
  lappend cells $name $master
}
if {[llength $cells] == 0} {
  error "spare_cells: SPARE_CELLS is empty"
}
set tie_master [[ord::get_db] findMaster TIELOx1$flavour]
set tie_pin ""
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getIoType] eq "OUTPUT"} {
    set tie_pin [$mterm getName]
  }
}

set cluster_width [$tie_master getWidth]
set cluster_area [expr {[$tie_master getWidth] * [$tie_master getHeight]}]
foreach {name master} $cells {
  set cluster_width [expr {$cluster_width + [$master getWidth]}]
  set cluster_area [expr {$cluster_area + [$master getWidth] * [$master getHeight]}]
}
set row_height [$tie_master getHeight]

# Rows, macros, hard blockages and region boxes
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set rows [lsort -integer -index 0 [lsort -integer -index 1 $rows]]
if {[llength $rows] == 0} {
  error "spare_cells: $design has no rows"
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set regions {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
  }
}

proc overlap {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  expr {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1}
}

proc covers {box x y} {
  lassign $box bx0 by0 bx1 by1
  expr {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1}
}

# Tiles of equal size, about pitch um on a side
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set core_width [$core dx]
set core_height [$core dy]
set columns [expr {max(1, round($core_width / (double($pitch) * [$block getDbUnitsPerMicron])))}]
set tile_rows [expr {max(1, round($core_height / (double($pitch) * [$block getDbUnitsPerMicron])))}]
set tile_width [expr {$core_width / $columns}]
set tile_height [expr {$core_height / $tile_rows}]

# Cluster places: the row position nearest each tile's centre
set places {}
set skipped [dict create]
for {set r 0} {$r < $tile_rows} {incr r} {
  set ty0 [expr {$core_y + $r * $core_height / $tile_rows}]
  set ty1 [expr {$core_y + ($r + 1) * $core_height / $tile_rows}]
  for {set c 0} {$c < $columns} {incr c} {
    set tx0 [expr {$core_x + $c * $core_width / $columns}]
    set tx1 [expr {$core_x + ($c + 1) * $core_width / $columns}]
    set cx [expr {($tx0 + $tx1) / 2}]
    set cy [expr {($ty0 + $ty1) / 2}]
    set best ""
    foreach row $rows {
      lassign $row y x0 x1 site orient
      if {$y < $ty0 || $y + $row_height > $ty1} {
        continue
      }
      set low [expr {$x0 + (max($x0, $tx0) - $x0 + $site - 1) / $site * $site}]
      set high [expr {$x0 + (min($x1, $tx1) - $cluster_width - $x0) / $site * $site}]
      if {$high < $low} {
        continue
      }
      set x [expr {$x0 + round(double($cx - $cluster_width / 2 - $x0) / $site) * $site}]
      set x [expr {min(max($x, $low), $high)}]
      set x1 [expr {$x + $cluster_width}]
      set y1 [expr {$y + $row_height}]
      set blocked 0
      foreach box [concat $macros $blockages] {
        if {[overlap $box $x $y $x1 $y1]} {
          set blocked 1
          break
        }
      }
      # A cluster inside a region joins its group, since the legalizer keeps other cells out
      set group ""
      foreach box $regions {
        if {[overlap $box $x $y $x1 $y1]} {
          lassign $box bx0 by0 bx1 by1 region_group
          if {$region_group eq "" || $x < $bx0 || $x1 > $bx1 || $y < $by0 || $y1 > $by1} {
            set blocked 1
          }
          set group $region_group
        }
      }
      if {$blocked} {
        continue
      }
      set cost [expr {abs($x + $cluster_width / 2 - $cx) + abs($y + $row_height / 2 - $cy)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $x $y $orient $group]
      }
    }
    if {$best ne ""} {
      lappend places [concat $r $c [lrange $best 1 end]]
      continue
    }
    set reason "no row in the tile holds a cluster"
    foreach box $macros {
      if {[covers $box $cx $cy]} {
        set reason "over a macro"
      }
    }
    foreach box $blockages {
      if {[covers $box $cx $cy]} {
        set reason "in a placement blockage"
      }
    }
    dict lappend skipped $reason "$r,$c"
  }
}

# Clusters: tie cell first, then the spares, abutted along the row
set clusters [dict create]
set regional 0
foreach place $places {
  lassign $place r c x y orient group
  set prefix spare_${r}_${c}
  set net [odb::dbNet_create $block ${prefix}_tie]
  set members [list TIELOx1 $tie_master {*}$cells]
  set seen [dict create]
  set left $x
  foreach {name master} $members {
    dict incr seen $name
    set inst_name ${prefix}_$name
    if {[dict get $seen $name] > 1} {
      append inst_name _[dict get $seen $name]
    }
    set inst [odb::dbInst_create $block $master $inst_name]
    $inst setOrient $orient
    $inst setLocation $left $y
    $inst setPlacementStatus PLACED
    set left [expr {$left + [$master getWidth]}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
    if {$master eq $tie_master} {
      [$inst findITerm $tie_pin] connect $net
    }
    # global_connect skips dont_touch cells (ODB-0383), so the supplies are connected before the mark
    foreach rule [$block getGlobalConnects] {
      $rule connect $inst 0
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        error "spare_cells: supply pin $pin matches no global connection"
      }
    }
    if {$group ne ""} {
      $group addInst $inst
    }
    $inst setDoNotTouch 1
  }
  $net setDoNotTouch 1
  if {$group ne ""} {
    incr regional
  }
  dict set clusters "$r,$c" [list [expr {$x + ($left - $x) / 2}] [expr {$y + $row_height / 2}]]
}

# Report
set units [$block getDbUnitsPerMicron]
set square [expr {double($units * $units)}]
set count [dict size $clusters]
set spare_area [expr {$count * $cluster_area / $square}]
set cell_area 0.0
set farthest 0
set farthest_name ""
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
      || [string match spare_* [$inst getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $square}]

  # Repair's new buffers may still lie over a macro until they are legalized
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set over 0
  foreach macro [concat $macros $blockages] {
    if {[covers $macro $x $y]} {
      set over 1
    }
  }
  if {$over} {
    incr unplaced
    continue
  }

  # Nearest cluster, ring by ring of tiles outwards from the cell's own
  set r [expr {min($tile_rows - 1, max(0, ($y - $core_y) * $tile_rows / $core_height))}]
  set c [expr {min($columns - 1, max(0, ($x - $core_x) * $columns / $core_width))}]
  set nearest ""
  for {set ring 0} {$ring < max($tile_rows, $columns)} {incr ring} {
    for {set dr -$ring} {$dr <= $ring} {incr dr} {
      for {set dc -$ring} {$dc <= $ring} {incr dc} {
        set key [expr {$r + $dr}],[expr {$c + $dc}]
        if {max(abs($dr), abs($dc)) != $ring || ![dict exists $clusters $key]} {
          continue
        }
        lassign [dict get $clusters $key] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
    }
    if {$nearest ne "" && $nearest <= $ring * min($tile_width, $tile_height)} {
      break
    }
  }
  if {$nearest ne "" && $nearest > $farthest} {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
}

set names [join [lmap {name master} $cells {set name}] " "]
utl::report [format "Spare cells: %d x %d tiles of %.2f x %.2f um, clusters of %s TIELOx1, %.3f um2" \
  $columns $tile_rows [expr {$tile_width / double($units)}] [expr {$tile_height / double($units)}] \
  $names [expr {$cluster_area / $square}]]
dict for {reason tiles} $skipped {
  utl::report "Spare cells: [llength $tiles] tiles skipped, $reason: [join $tiles " "]"
}
utl::report [format "Spare cells: %d clusters (%d in regions), %.2f um2, %.2f%% of %.1f um2 of other cells" \
  $count $regional $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
utl::report [format "Spare cells: largest distance from a cell to its nearest cluster %.1f um (%s)" \
  [expr {$farthest / double($units)}] $farthest_name]
utl::report "Spare cells: $unplaced cells over macros, not yet legalized, left out of the distance"

if {$count < $minimum} {
  error "spare_cells: $count clusters, fewer than the $minimum that the specification requires"
}
if {$spare_area > $max_area} {
  error [format "spare_cells: %.2f um2 of spare cells, over the limit of %.2f um2" $spare_area $max_area]
}
