# Chip-level trial of the top's abstract: buffers in the notch, nets across it and into a sample pin

set platform $::env(FLOW_HOME)/platforms/asap7
set work $::env(TRIAL_WORK)
read_lef $platform/lef/asap7_tech_1x_201209.lef

# The kit's technology LEF has its OVERLAP layer commented out. Without the layer the reader drops
# the block's L outline, and the placer then takes the whole bounding rectangle as the block.
odb::dbTechLayer_create [ord::get_db_tech] OVERLAP OVERLAP

read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(BLOCK_LEF)

set block_master [[ord::get_db] findMaster pcbf_top]
if {$block_master eq "NULL"} {
  error "$::env(BLOCK_LEF) holds no macro pcbf_top"
}
set block_width [$block_master getWidth]
set block_height [$block_master getHeight]

# Chip with the block at the origin and a margin to the north and east. The block's pins stay
# open in the netlist, and the sample pin is connected in the database further down, since the
# view's bus pins need not match a Verilog port.
set netlist [open $work/notch_trial.v w]
puts $netlist "module notch_trial;
  wire notch_link;
  wire notch_sample;
  BUFx2_ASAP7_75t_R u_source (.Y(notch_link));
  BUFx2_ASAP7_75t_R u_relay (.A(notch_link), .Y(notch_sample));
  pcbf_top u_pcbf_top ();
endmodule"
close $netlist
read_verilog $work/notch_trial.v
link_design notch_trial

set block [ord::get_db_block]
set margin [ord::microns_to_dbu 10.8]
set die [list 0 0 [ord::dbu_to_microns [expr {$block_width + $margin}]] \
  [ord::dbu_to_microns [expr {$block_height + $margin}]]]
initialize_floorplan -die_area $die -core_area $die -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set macro [$block findInst u_pcbf_top]
$macro setOrigin 0 0
$macro setPlacementStatus FIRM

# The notch by the floorplan's own rule, 30% of the block's width and 35% of its height in the
# north-east corner, snapped to sites and rows. It is not read from the view under trial.
set site_width [ord::microns_to_dbu 0.054]
set row_height [ord::microns_to_dbu 0.270]
set notch_x [expr {round(0.7 * $block_width / $site_width) * $site_width}]
set notch_y [expr {round(0.65 * $block_height / $row_height) * $row_height}]
set notch [list $notch_x $notch_y $block_width $block_height]
utl::report "notch_trial: notch ([ord::dbu_to_microns $notch_x] [ord::dbu_to_microns $notch_y])\
  ([ord::dbu_to_microns $block_width] [ord::dbu_to_microns $block_height])"

proc place_in_row {name x y} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      set site_width [[$row getSite] getWidth]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {$x / $site_width * $site_width}] [$box yMin]
      $inst setPlacementStatus PLACED
      return $inst
    }
  }
  error "no row at y = [ord::dbu_to_microns $y]"
}

# The source stands at the notch's far corner and the relay at its inner corner, beside the
# sample pin s_axis_tdata[0] on the notch's west edge.
set source [place_in_row u_source [expr {[ord::dbu_to_microns $block_width] - 8.0}] \
  [expr {[ord::dbu_to_microns $block_height] - 5.0}]]
set relay [place_in_row u_relay [expr {[ord::dbu_to_microns $notch_x] + 2.0}] \
  [expr {[ord::dbu_to_microns $notch_y] + 2.0}]]

set sample_pin [$macro findITerm {s_axis_tdata[0]}]
if {$sample_pin eq "NULL"} {
  error "the block has no pin s_axis_tdata\[0\]"
}
$sample_pin connect [$block findNet notch_sample]

foreach inst [list $source $relay] {
  set box [$inst getBBox]
  lassign $notch x0 y0 x1 y1
  if {[$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1} {
    error "[$inst getName] is not inside the notch"
  }
}

set failures {}

# Placement
utl::teeStringBegin
set failed [catch {check_placement -verbose -report_file_name $work/placement.rpt} message]
set log [utl::teeStringEnd]
if {$failed} {
  set overlaps [regexp -all -inline -line {^ (\S+) \(\S+\) overlaps (\S+)} $log]
  if {[llength $overlaps] > 0} {
    set pairs [lmap {line cell other} $overlaps {list $cell overlaps $other}]
    lappend failures "check_placement: [join $pairs {, }]"
  } else {
    lappend failures "check_placement: $message"
  }
}

# Routing
set_routing_layers -signal M2-M7
utl::teeStringBegin
set failed [catch {global_route -verbose} message]
set log [utl::teeStringEnd]
if {$failed} {
  if {[regexp -line {^Total\s.*/\s*(\d+)\s*$} $log -> overflow]} {
    lappend failures "global_route: congestion, total overflow $overflow"
  } else {
    lappend failures "global_route: $message"
  }
} elseif {[catch {detailed_route -output_drc $work/drc.rpt -verbose 1} message]} {
  lappend failures "detailed_route: $message"
} else {
  set violations [drt::detailed_route_num_drvs]
  utl::report "notch_trial: $violations routing violations"
  if {$violations != 0} {
    lappend failures "$violations routing violations in $work/drc.rpt"
  }
}

# Groups of a net's pins that its wire joins. Pins and the wire's segments and vias are joined
# where their shapes touch on one layer.
proc pin_groups {net} {
  set pins [$net getITerms]
  set pieces [lmap iterm $pins {
    lmap geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
  }]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          lappend pieces [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax]]]
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        lappend pieces [lmap box [$via getBoxes] {
          list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }]
      }
    }
  }

  set apart [lsearch -all $pieces *]
  set groups {}
  while {[llength $apart] > 0} {
    set frontier [list [lindex $apart 0]]
    set group $frontier
    set apart [lrange $apart 1 end]
    while {[llength $frontier] > 0} {
      set frontier [lassign $frontier index]
      foreach other $apart {
        set touching 0
        foreach a [lindex $pieces $index] {
          lassign $a layer ax0 ay0 ax1 ay1
          foreach b [lindex $pieces $other] {
            lassign $b other_layer bx0 by0 bx1 by1
            if {$layer eq $other_layer
                && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
              set touching 1
              break
            }
          }
          if {$touching} {
            break
          }
        }
        if {$touching} {
          lappend group $other
          lappend frontier $other
          set apart [lsearch -all -inline -not -exact $apart $other]
        }
      }
    }
    set names {}
    foreach index $group {
      if {$index < [llength $pins]} {
        lappend names [[lindex $pins $index] getName]
      }
    }
    if {[llength $names] > 0} {
      lappend groups $names
    }
  }
  return $groups
}

foreach name {notch_link notch_sample} {
  set net [$block findNet $name]
  set groups [pin_groups $net]
  if {[$net getWire] eq "NULL"} {
    lappend failures "$name has no wire"
  } elseif {[llength $groups] > 1} {
    lappend failures "$name is open between [join [lmap group $groups {join $group {, }}] { and }]"
  } else {
    utl::report "notch_trial: $name joins all its pins"
  }
}

write_db $work/notch_trial.odb

if {[llength $failures] == 0} {
  puts "notch_trial: PASS"
} else {
  puts "notch_trial: FAIL, [join $failures {; }]"
  exit 1
}
