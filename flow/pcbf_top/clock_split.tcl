# Long nets of the register trees split (sourced by cts_repair.tcl ahead of the trunk)
#
# The tree builder's branches in the hub column drove up to 16 leaf buffers over 216 um of clock
# wire, whose inputs read 262 to 305 ps of slew at SS in sign-off against the 60 ps limit (run
# top-signoff-2), and on top-final-4 the clk pin's net to the tree's root, buffered by repair with
# 162 um between two buffers, read 124.6 ps at FF in the flow. Each net of the clk and s_axil_aclk
# trees whose farthest load lies more than CLOCK_SPLIT_LENGTH (um, Manhattan) from its driver is
# split here, by geometry alone:
# - more than two loads that themselves span more than half the length are halved along their
#   longer side, and each half gets a buffer at its centre;
# - loads within half the length of each other get one repeater between them and their driver;
# - of two loads apart, each beyond the length gets a repeater of its own.
# Each new net is then split in turn. Detailed placement, in the common steps, legalizes the new
# buffers. This comes ahead of the trunk, whose delay stages follow the registers' arrivals. Nets
# of the partitions' trunk and of the SRAMs' own buffers are left alone.

# Hooks are sourced inside a procedure, so what the procedures below share is global
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set block $::block
set split_length $::env(CLOCK_SPLIT_LENGTH)
set ::split_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set ::split_count 0
set ::split_nets 0

# Location of an instance terminal in um
proc split_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# Half perimeter of a list of points
proc split_hpwl {points} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# A buffer at a place, driven by net, that takes over the given load terminals
proc split_buffer {net loads x y} {
  set name clock_split_$::split_count
  while {[$::block findInst $name] ne "NULL"} {
    incr ::split_count
    set name clock_split_$::split_count
  }
  incr ::split_count
  set inst [odb::dbInst_create $::block $::split_master $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  set out [odb::dbNet_create $::block ${name}_net]
  $out setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  return $out
}

# Manhattan distance between two points
proc split_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A repeater for some loads, on the way from their driver to their centre, first along the
# vertical then along the horizontal, so that from the clk pin it follows the vertical channel and
# then the spine, where rows stand. It stands as far back from the centre as keeps its own net
# within the length, and at most halfway.
proc split_repeater {net driver_point loads points length} {
  set cx 0.0
  set cy 0.0
  foreach point $points {
    set cx [expr {$cx + [lindex $point 0]}]
    set cy [expr {$cy + [lindex $point 1]}]
  }
  set cx [expr {$cx / [llength $points]}]
  set cy [expr {$cy / [llength $points]}]
  set radius 0.0
  foreach point $points {
    set radius [expr {max($radius, [split_distance [list $cx $cy] $point])}]
  }
  lassign $driver_point dx dy
  set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
  set back [expr {min($length - $radius, $distance / 2.0)}]
  set along [expr {$distance - $back}]
  set rise [expr {abs($cy - $dy)}]
  if {$along <= $rise} {
    set x $dx
    set y [expr {$dy + ($cy >= $dy ? $along : -$along)}]
  } else {
    set x [expr {$dx + ($cx >= $dx ? 1 : -1) * ($along - $rise)}]
    set y $cy
  }
  split_buffer $net $loads $x $y
}

proc split_net {net length depth} {
  if {$depth > 100} {
    error "clock_split: [$net getName] still reaches more than $length um after 100 levels"
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    return
  }
  if {$driver ne ""} {
    set driver_point [split_xy $driver]
  } else {
    # A clock port's net
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} {
      return
    }
    set box [[lindex $bterms 0] getBBox]
    set driver_point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  }
  set load_points {}
  set reach 0.0
  foreach iterm $loads {
    set point [split_xy $iterm]
    lappend load_points $point
    set reach [expr {max($reach, [split_distance $driver_point $point])}]
  }
  if {$reach <= $length} {
    return
  }
  incr ::split_nets
  set new_nets {}
  if {[llength $loads] > 2 && [split_hpwl $load_points] > $length / 2.0} {
    # Halve the loads along the longer side of their box, each half on a buffer at its centre
    set xs {}
    set ys {}
    foreach point $load_points {
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                    >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set order {}
    foreach iterm $loads point $load_points {
      lappend order [list [lindex $point $axis] $iterm $point]
    }
    set order [lsort -real -index 0 $order]
    set half [expr {[llength $order] / 2}]
    foreach part [list [lrange $order 0 [expr {$half - 1}]] [lrange $order $half end]] {
      if {[llength $part] < 2} {
        continue
      }
      set part_loads {}
      set sx 0.0
      set sy 0.0
      foreach entry $part {
        lappend part_loads [lindex $entry 1]
        set sx [expr {$sx + [lindex $entry 2 0]}]
        set sy [expr {$sy + [lindex $entry 2 1]}]
      }
      set n [llength $part]
      lappend new_nets [split_buffer $net $part_loads [expr {$sx / $n}] [expr {$sy / $n}]]
    }
  } elseif {[split_hpwl $load_points] <= $length / 2.0} {
    # Loads close together, far from their driver: one repeater for all
    lappend new_nets [split_repeater $net $driver_point $loads $load_points $length]
  } else {
    # Two loads apart: a repeater for each that lies beyond the length
    foreach iterm $loads point $load_points {
      if {[split_distance $driver_point $point] > $length} {
        lappend new_nets [split_repeater $net $driver_point [list $iterm] [list $point] $length]
      }
    }
  }
  foreach new_net $new_nets {
    split_net $new_net $length [expr {$depth + 1}]
  }
  # The driver's own net, now with fewer or nearer loads
  split_net $net $length [expr {$depth + 1}]
}

# Nets of the register trees: every net reached from the two clock ports through buffers,
# inverters and clock gates, among them those of the buffers that repair put on the clk pin's net
# at placement, and holding no partition or SRAM. The partitions' clock pins are off the net until
# the trunk is built.
set candidates {}
set todo {}
foreach port {clk s_axil_aclk} {
  lappend todo [[$block findBTerm $port] getNet]
}
set seen {}
while {[llength $todo] > 0} {
  set todo [lassign $todo net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set macro 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "pcbf_part" || [string match fake* $master]} {
      set macro 1
    } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend todo [$out getNet]
        }
      }
    }
  }
  if {!$macro} {
    lappend candidates $net
  }
}
foreach net $candidates {
  split_net $net $split_length 0
}
puts "clock_split: $::split_nets nets reaching over $split_length um of [llength $candidates],\
  $::split_count buffers added"
