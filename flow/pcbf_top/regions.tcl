# Regions of the centre logic and the input registers, once the macros are placed

set block [ord::get_db_block]

# Cells whose names match any of the patterns. A pattern that matches nothing
# is an error, since the RTL's names may have changed.
proc cells_matching {patterns} {
  set cells {}
  foreach pattern $patterns {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match $pattern [$inst getName]]} {
        lappend cells $inst
        incr found
      }
    }
    if {$found == 0} {
      error "no cell matches $pattern"
    }
  }
  return $cells
}

# The cells and those combinational cells whose outputs drive nothing but the
# cells already taken, such as the adders and multiplexers between the centre
# registers, so that they are placed together
proc with_enclosed_logic {cells} {
  set members [dict create]
  foreach inst $cells {
    dict set members $inst 1
  }
  set work $cells
  while {[llength $work] > 0} {
    set work [lassign $work inst]
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [set net [$input getNet]] eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set candidate [$driver getInst]
        set master [$candidate getMaster]
        if {[dict exists $members $candidate] || [$master getType] ne "CORE" || [$master isSequential]} {
          continue
        }
        set enclosed 1
        foreach output [$candidate getITerms] {
          if {![$output isOutputSignal] || [set driven [$output getNet]] eq "NULL"} {
            continue
          }
          if {[llength [$driven getBTerms]] > 0} {
            set enclosed 0
          }
          foreach load [$driven getITerms] {
            if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
              set enclosed 0
            }
          }
        }
        if {$enclosed} {
          dict set members $candidate 1
          lappend work $candidate
        }
      }
    }
  }
  return [dict keys $members]
}

# Area (um2) of a list of cells
proc cell_area {cells} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# Bounding box (um) of the partitions' pins whose names match a pattern
proc pin_span {pattern} {
  set span {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "pcbf_part"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![string match $pattern [[$iterm getMTerm] getName]]} {
        continue
      }
      set box [$iterm getBBox]
      if {$span eq ""} {
        set span [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lassign $span x0 y0 x1 y1
        set span [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
          [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
      }
    }
  }
  if {$span eq ""} {
    error "no partition pin matches $pattern"
  }
  return [lmap value $span {ord::dbu_to_microns $value}]
}

# A region for a group of cells, made of boxes in um. The edges are put on row
# and site boundaries, or the legalizer leaves cells in rows that the region
# only partly covers.
proc add_region {name boxes cells} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    odb::dbBox_create $region \
      [expr {round(double($x0) / $site_width) * $site_width}] \
      [expr {int(ceil(double($y0) / $row_height)) * $row_height}] \
      [expr {round(double($x1) / $site_width) * $site_width}] \
      [expr {int(floor(double($y1) / $row_height)) * $row_height}]
    puts [format "Region %s: (%.2f %.2f) (%.2f %.2f)" $name {*}$box]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "Region %s: %d cells, %.0f um2" $name [llength $cells] [cell_area $cells]]
}

# The channels as placed, and the halos that keep rows off the macros
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set south_west [[$block findInst u_part0] getBBox]
lassign [lmap value [list [$south_west xMax] [[[$block findInst u_part1] getBBox] xMin] \
  [$south_west yMax] [[[$block findInst u_part2] getBBox] yMin]] {ord::dbu_to_microns $value}] \
  channel_west channel_east spine_south spine_north

# Each region reaches along its channel at least as far as the partition pins
# that its cells serve, and far enough for them at 40% of the rows. The global
# placer spreads a region's cells over the bounding box of its boxes and counts
# every fixed cell in that box against it, so no region's bounding box takes
# in a macro. The detailed placer keeps every other cell out of a region, so
# the crossing of the spine and the vertical channel is left to no region. The
# buffers that repair puts on the centre's nets find room there, beside the
# partitions' pin corners.
set density 0.40
set south_end [expr {$spine_south + $halo_y}]
set north_end [expr {$spine_north - $halo_y}]
set west_end [expr {$channel_west + $halo_x}]
set east_end [expr {$channel_east - $halo_x}]

# Broadcast stage 2 in the spine, along the partitions' bc_ pins either side
# of the crossing
set broadcast_cells [with_enclosed_logic [cells_matching {u_broadcast/*}]]
set pins [pin_span bc_*]
set reach [expr {[cell_area $broadcast_cells] / $density / ($north_end - $south_end) / 2}]
add_region broadcast [list \
  [list [expr {min([lindex $pins 0], $channel_west - $reach)}] $south_end $channel_west $north_end] \
  [list $channel_east $south_end [expr {max([lindex $pins 2], $channel_east + $reach)}] $north_end]] \
  $broadcast_cells

# The adder of the four partials, the table write stage and readback
# multiplexer, and the grant stage, in the vertical channel along the
# partitions' cfg_ and bp_ pins either side of the crossing
set centre_cells [with_enclosed_logic [cells_matching {
  u_combine/centre_* u_combine/pair_* u_combine/total_*
  u_cfg_bridge/cfg_wr_* u_cfg_bridge/centre_read_*
  u_sweep_ctrl/bp_grant* u_sweep_ctrl/bp_first*
}]]
set cfg_pins [pin_span cfg_*]
set bp_pins [pin_span bp_*]
set reach [expr {[cell_area $centre_cells] / $density / ($east_end - $west_end) / 2}]
add_region centre [list \
  [list $west_end [expr {min([lindex $cfg_pins 1], [lindex $bp_pins 1], $spine_south - $reach)}] $east_end $spine_south] \
  [list $west_end $spine_north $east_end [expr {max([lindex $cfg_pins 3], [lindex $bp_pins 3], $spine_north + $reach)}]]] \
  $centre_cells

# Hub ends of the links to the centre, in the hub column at the spine's mouth,
# between u_part1 and the first corner-turn SRAM: the bridge's write and read
# registers, the registers that take its read answer, the combine's registers
# that take the sum, and the sweep control's grant registers. Left to the
# placer, they sat in the vertical channel south of the centre, and their wires
# to the foot ran under u_part1 on M2 along the die's south edge, where no
# buffer can stand (run top-signoff-1). In the spine's own rows they sat under
# every wire of the spine, and in the foot below the SRAMs their wires to the
# centre ran straight across u_part1 on the estimates, so that repair's buffers
# on them were legalized to either side of it.
set link_cells [with_enclosed_logic [cells_matching {
  u_cfg_bridge/hub_wr_* u_cfg_bridge/cfg_rd_* u_cfg_bridge/hub_read_*
  u_combine/arrival_* u_sweep_ctrl/hub_grant* u_sweep_ctrl/hub_first*
}]]
set sram_west {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend sram_west [ord::dbu_to_microns [[$inst getBBox] xMin]]
  }
}
set link_west [expr {[ord::dbu_to_microns [[[$block findInst u_part1] getBBox] xMax]] + $halo_x}]
set link_east [expr {[tcl::mathfunc::min {*}$sram_west] - $halo_x}]
if {$link_east - $link_west < 1.0} {
  error "the hub column has no rows between u_part1 and the corner-turn SRAMs"
}
set length [expr {[cell_area $link_cells] / $density / ($link_east - $link_west)}]
set spine_middle [expr {($spine_south + $spine_north) / 2}]
add_region hub_link [list [list $link_west [expr {$spine_middle - $length / 2}] $link_east \
  [expr {$spine_middle + $length / 2}]]] $link_cells

# Input registers of the sample stream, in a strip below the notch's south
# edge and across its inner corner, between the notch and the SRAMs
set ingest_cells [with_enclosed_logic [cells_matching {
  u_ingest/input_valid* u_ingest/input_data* u_ingest/input_channel*
}]]
set strip [expr {$sram_gap - $halo_y - $row_height}]
set width [expr {[cell_area $ingest_cells] / $density / $strip}]
add_region ingest [list [list [expr {$notch_x - $width / 2}] [expr {$notch_y - $sram_gap + $halo_y}] \
  [expr {$notch_x + $width / 2}] [expr {$notch_y - $row_height}]]] $ingest_cells

# The slave's sample of rst_n on s_axil_aclk, at the foot's south-west corner beside u_part1. From
# the pin at the vertical channel's mouth, its input wire runs past u_part1, where no buffer can
# stand, and then on across the foot to the slave, and it missed setup by 25.9 ps at SS
# (top-signoff-2): the pin's 500 ps input budget leaves it the half cycle of clk that the crossing
# into s_axil_aclk gives, less 50 ps of uncertainty. Here the foot's part of that wire moves to the
# register's outputs, whose loads, on s_axil_aclk only, have the whole 2 ns cycle.
set reset_cells [cells_matching {u_axil_slave/local_reset_n*}]
set reset_west [expr {[ord::dbu_to_microns [[[$block findInst u_part1] getBBox] xMax]] + $halo_x}]
set reset_south [expr {$margin + $row_height}]
set reset_box [list $reset_west $reset_south [expr {$reset_west + 5.4}] [expr {$reset_south + 20 * $row_height}]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] \
    x0 y0 x1 y1
  if {$x0 < [lindex $reset_box 2] && $x1 > [lindex $reset_box 0] && $y0 < [lindex $reset_box 3]
      && $y1 > [lindex $reset_box 1]} {
    error "the rst_n sample's region overlaps [$inst getName]"
  }
}
add_region reset_pin [list $reset_box] $reset_cells
