# Clock-path slew after the tree, ahead of timing repair (sourced by cts_repair.tcl)
#
# The SDC holds clock paths to 60 ps of slew (set_max_transition -clock_path), but OpenSTA 3.1.0
# leaves that limit out of its slew checks, so neither the tree builder nor repair_design holds the
# tree to it. On the partition's tree the nets from the clock's second level to its leaf buffers
# spanned about 45 x 40 um with eight loads each, and their far loads read up to 87 ps at SS on the
# flow's estimate; with a BUFx24 driver they still read 77 ps, since the wire's resistance sets the
# slew there. So, on the flow's estimate with both corners of the session (the worse counting), in
# rounds, each load over CLOCK_SLEW_TARGET (ps):
# - has its driver sized up one step of CLOCK_SLEW_SIZES, since a stronger driver loads the net
#   above it more and the next round judges that;
# - or, with its driver at the last step or not a buffer of those, goes on a repeater
#   (CLOCK_SLEW_CELL) with the other loads over within CLOCK_SLEW_GROUP um of it, at
#   CLOCK_SLEW_SHARE of the way from the driver to their centre. They then hang on a short net, and
#   the repeater's delay takes the place of part of the wire's.
# The timing repair after this follows the new arrivals, and detailed placement legalizes the new
# and resized cells.

proc clock_slew_over {target} {
  set over {}
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $target} {
      lappend over [list $pin $slew]
    }
  }
  return $over
}

proc clock_slew_report {label target} {
  set worst 0.0
  set worst_pin ""
  set count 0
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $target} {
      incr count
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "clock_slew_repair: %s, %d clock pins over %s ps, worst %s %.1f ps" $label $count \
    $target $worst_pin $worst]
}

# Repeaters for the far loads of nets over the target. Returns how many were added.
proc clock_slew_split {target cell group share sizes round} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set by_net {}
  foreach entry [clock_slew_over $target] {
    lassign $entry pin slew
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [get_cells -quiet -of_objects $driver] eq ""} {
      continue
    }
    # A driver that can still be sized up is sized up first
    set step [lsearch -exact $sizes [get_property [get_cells -of_objects $driver] ref_name]]
    if {$step >= 0 && $step < [llength $sizes] - 1} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    dict lappend by_net $db_net [sta::sta_to_db_pin $pin]
  }
  set added 0
  dict for {net pins} $by_net {
    set net_name [$net getName]
    set driver_point ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found dx dy
        set driver_point [list $dx $dy]
      }
    }
    # Over loads, farthest from the driver first
    set loads {}
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - [lindex $driver_point 0]) + abs($y - [lindex $driver_point 1])}]
      lappend loads [list $distance $iterm $x $y]
    }
    set loads [lsort -real -decreasing -index 0 $loads]
    while {[llength $loads] > 0} {
      lassign [lindex $loads 0] distance seed sx sy
      set members {}
      set rest {}
      foreach entry $loads {
        lassign $entry d iterm x y
        if {abs($x - $sx) + abs($y - $sy) <= $group * $dbu} {
          lappend members $entry
        } else {
          lappend rest $entry
        }
      }
      set loads $rest
      set cx 0.0
      set cy 0.0
      foreach entry $members {
        set cx [expr {$cx + [lindex $entry 2]}]
        set cy [expr {$cy + [lindex $entry 3]}]
      }
      set cx [expr {$cx / [llength $members]}]
      set cy [expr {$cy / [llength $members]}]
      lassign $driver_point dx dy
      set x [expr {round($dx + $share * ($cx - $dx))}]
      set y [expr {round($dy + $share * ($cy - $dy))}]
      set index 0
      while {[$block findInst clock_slew_${round}_$index] ne "NULL"} {
        incr index
      }
      set name clock_slew_${round}_$index
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set out [odb::dbNet_create $block ${name}_net]
      $out setSigType CLOCK
      foreach entry $members {
        set iterm [lindex $entry 1]
        $iterm disconnect
        $iterm connect $out
      }
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $out
      puts [format "clock_slew_repair: round %d, %s on %s for %d loads, %.1f um out" $round $name \
        $net_name [llength $members] [expr {[lindex $members 0 0] / double($dbu)}]]
      incr added
    }
  }
  return $added
}

# Drivers of loads over the target sized up one step. Returns how many were sized up.
proc clock_slew_upsize {target sizes round} {
  set drivers {}
  foreach entry [clock_slew_over $target] {
    lassign $entry pin slew
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set inst [get_cells -quiet -of_objects $driver]
    if {$inst eq ""} {
      continue
    }
    set name [get_full_name $inst]
    if {![dict exists $drivers $name] || [dict get $drivers $name] < $slew} {
      dict set drivers $name $slew
    }
  }
  set changed 0
  dict for {name slew} $drivers {
    set master [get_property [get_cells $name] ref_name]
    set step [lsearch -exact $sizes $master]
    if {$step < 0 || $step == [llength $sizes] - 1} {
      continue
    }
    set next [lindex $sizes [expr {$step + 1}]]
    replace_cell [get_cells $name] $next
    puts [format "clock_slew_repair: round %d, %s %s to %s (%.1f ps at a load)" $round $name \
      $master $next $slew]
    incr changed
  }
  return $changed
}

proc clock_slew_repair {} {
  set target $::env(CLOCK_SLEW_TARGET)
  estimate_parasitics -placement
  clock_slew_report "before" $target
  set repeaters 0
  set resized 0
  for {set round 1} {$round <= 12} {incr round} {
    set changed [clock_slew_upsize $target $::env(CLOCK_SLEW_SIZES) $round]
    set added [clock_slew_split $target $::env(CLOCK_SLEW_CELL) $::env(CLOCK_SLEW_GROUP) \
      $::env(CLOCK_SLEW_SHARE) $::env(CLOCK_SLEW_SIZES) $round]
    estimate_parasitics -placement
    incr repeaters $added
    incr resized $changed
    if {$added == 0 && $changed == 0} {
      break
    }
  }
  clock_slew_report "after $repeaters repeaters and $resized resized drivers" $target
}

clock_slew_repair
