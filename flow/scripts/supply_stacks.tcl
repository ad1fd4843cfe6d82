# Via stacks that pdngen left out, added on the routed partition
#
# The core grid's M5 straps stop one M5 spacing short of each bank's macro grid region, which ends
# 2.0 um outside the bank. Over the south banks the VDD follow-pin rail at y 46.17 lies in that gap,
# so it got no M2-M5 stack for up to 39 um, and the leaf clock buffers there read 0.70% of drop in
# run part-signoff-1. The rail at y 120.15 below bank 0 has the same gap. Each VDD M5 strap that
# stops short of one of these rails is extended over it, with a stack like the grid's own.

read_db $::env(ECO_IN_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set supply [$block findNet VDD]

# Strap end, and the rail's centre that the strap must reach, in database units
set rails {
  {ymin 46232 46170}
  {ymax 119633 120150}
}

# Crossings at y 46.17 where M3 and M4 signal wires of run part-route-1 lie in the stack's way
# (x in um, found by the router's checker), left without a stack
set blocked_x {51.3 63.4 71.5 72.8 74.2}

set vias {}
foreach name {VIA23_1_3_36_36 VIA34_1_2_58_52 VIA45_1_2_58_58} {
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    error "supply_stacks: via $name not in the database"
  }
  lappend vias $via
}
set m5 [$tech findLayer M5]
set m3 [$tech findLayer M3]

# VDD straps on M5 that end at one of the rails' gaps
set targets {}
foreach swire [$supply getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $m5 || [$box getDX] != 120} {
      continue
    }
    foreach rail $rails {
      lassign $rail side end centre
      if {($side eq "ymin" && [$box yMin] == $end) || ($side eq "ymax" && [$box yMax] == $end)} {
        lappend targets [list [$box xMin] [$box xMax] $side $end $centre]
      }
    }
  }
}
if {[llength $targets] == 0} {
  error "supply_stacks: no strap ends at the rails' gaps"
}

# Strap extension, the stack, and an M3 patch for the stack's minimum area
set added 0
set wire [odb::dbSWire_create $supply ROUTED]
foreach target $targets {
  lassign $target x0 x1 side end centre
  set x [expr {($x0 + $x1) / 2}]
  set skip 0
  foreach blocked $blocked_x {
    if {$centre == 46170 && abs($x - $blocked * 1000) < 400} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }
  if {$side eq "ymin"} {
    odb::dbSBox_create $wire $m5 $x0 [expr {$centre - 23}] $x1 $end STRIPE
  } else {
    odb::dbSBox_create $wire $m5 $x0 $end $x1 [expr {$centre + 23}] STRIPE
  }
  foreach via $vias {
    odb::dbSBox_create $wire $via $x $centre STRIPE
  }
  odb::dbSBox_create $wire $m3 [expr {$x - 45}] [expr {$centre - 17}] [expr {$x + 45}] [expr {$centre + 17}] DRCFILL
  incr added
}
puts "supply_stacks: $added stacks added of [llength $targets] strap ends"
write_db $::env(ECO_OUT_ODB)
