# Timing, size and channel use of the top's placed database
#
# Clocks are ideal and wires are estimated from the placement. The partitions are timed by the
# views that the top was built with.

set platform $::env(FLOW_HOME)/platforms/asap7
define_corners slow fast
foreach {corner lib_corner} {slow SS fast FF} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${lib_corner}_nldm_2*.lib*] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $::env(PARTITION_VIEWS)/pcbf_part_$corner.lib
}
read_db $::env(STAGE_ODB)
read_sdc constraints/pcbf_top.func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Timing
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -group_path_count 2 -digits 1
foreach {corner side} {slow max slow min fast min} {
  set worst [sta::worst_slack -corner $corner -$side]
  set total [sta::total_negative_slack -corner $corner -$side]
  utl::report "[format %-5s $corner] $side worst slack [format %.1f $worst] ps, total negative [format %.0f $total] ps"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 5

# Cells of the top's own, and the share of its rows that they take
set block [ord::get_db_block]
set cells 0
set area 0.0
set registers 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
    incr registers
  }
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows [expr {$rows + [$box dx] * [$box dy] / 1e6}]
}
utl::report "Cells $cells (registers $registers), SLVT [format %.1f [expr {100.0 * $slvt / $cells}]]%"
utl::report "Cell area [format %.0f $area] um2 in [format %.0f $rows] um2 of rows, [format %.1f [expr {100 * $area / $rows}]]%"

# Global route, with the platform's layer adjustment and the flow's layers
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $::env(REPORTS)/congestion_top.rpt -allow_congestion -verbose

# Nets whose guides cross a line through a channel, on the layers that run
# along it, against the tracks of those layers in the channel
proc crossings {line low high layers} {
  lassign $line direction position
  set block [ord::get_db_block]
  set cut [ord::microns_to_dbu $position]
  set low [ord::microns_to_dbu $low]
  set high [ord::microns_to_dbu $high]
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[[$guide getLayer] getName] ni $layers} {
        continue
      }
      if {$direction eq "x"} {
        set across [expr {[$box xMin] < $cut && [$box xMax] > $cut && [$box yMin] >= $low && [$box yMax] <= $high}]
      } else {
        set across [expr {[$box yMin] < $cut && [$box yMax] > $cut && [$box xMin] >= $low && [$box xMax] <= $high}]
      }
      if {$across} {
        incr nets
        break
      }
    }
  }
  set tracks 0
  foreach name $layers {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $name]]
    set positions [expr {$direction eq "x" ? [$grid getGridY] : [$grid getGridX]}]
    foreach track $positions {
      if {$track > $low && $track < $high} {
        incr tracks
      }
    }
  }
  return [list $nets $tracks]
}

set part0 [[$block findInst u_part0] getBBox]
set part1 [[$block findInst u_part1] getBBox]
set part2 [[$block findInst u_part2] getBBox]
set spine_south [ord::dbu_to_microns [$part0 yMax]]
set spine_north [ord::dbu_to_microns [$part2 yMin]]
set channel_west [ord::dbu_to_microns [$part0 xMax]]
set channel_east [ord::dbu_to_microns [$part1 xMin]]
set array_east [ord::dbu_to_microns [$part1 xMax]]

# The spine between the centre and the hub carries the broadcast, the partials,
# the table traffic and the grants
foreach fraction {0.25 0.5 0.75} {
  set x [expr {$channel_east + $fraction * ($array_east - $channel_east)}]
  lassign [crossings [list x $x] $spine_south $spine_north {M2 M4 M6}] nets tracks
  utl::report [format "Spine at x = %.1f um: %d nets across on M2, M4 and M6, %d tracks" $x $nets $tracks]
}

# The vertical channel south of the centre carries the clock, reset and scan
# from the pins at its mouth
foreach fraction {0.25 0.5 0.75} {
  set y [expr {$fraction * $spine_south}]
  lassign [crossings [list y $y] $channel_west $channel_east {M3 M5 M7}] nets tracks
  utl::report [format "Vertical channel at y = %.1f um: %d nets across on M3, M5 and M7, %d tracks" $y $nets $tracks]
}
