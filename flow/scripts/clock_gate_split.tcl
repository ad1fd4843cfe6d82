# Large clock gates split into clones near their registers (before the tree)
#
# A gate that clocks hundreds of registers sits at the root of a deep subtree, so the tree clocks it
# 150 to 200 ps before its registers, and its enable loses that much of the cycle. Each clone takes
# a group of nearby registers, found by halving the group along its longer side, and is placed at
# the group's centre, so its subtree is one or two levels deep. The clones share the gate's clock,
# enable and test enable. Hooks are sourced inside a procedure, so the procedure is global.

proc ::split_clock_gates {group_size} {
  set block [ord::get_db_block]
  set clones 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] <= $group_size} {
      continue
    }

    # Groups by halving along the longer side
    set groups {}
    set todo [list $sinks]
    while {[llength $todo] > 0} {
      set group [lindex $todo 0]
      set todo [lrange $todo 1 end]
      if {[llength $group] <= $group_size} {
        lappend groups $group
        continue
      }
      set points {}
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        lappend points [list $iterm $x $y]
      }
      set xs [lsort -integer [lmap point $points {lindex $point 1}]]
      set ys [lsort -integer [lmap point $points {lindex $point 2}]]
      set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
      set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
      set half [expr {[llength $sorted] / 2}]
      lappend todo [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }

    # The gate keeps the first group, and a clone takes each of the others
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set name "[$gate getName]_clone$index"
      set clone [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_clone$index"]
      [$clone findITerm GCLK] connect $net
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $net
      }
      $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $clone setPlacementStatus PLACED
      incr clones
    }

    # The gate moves to the centre of the group it keeps
    set sum_x 0
    set sum_y 0
    foreach iterm [lindex $groups 0] {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $gate setLocation [expr {$sum_x / [llength [lindex $groups 0]]}] [expr {$sum_y / [llength [lindex $groups 0]]}]
    puts "clock_gate_split: [$gate getName], [llength $sinks] registers in [llength $groups] groups"
  }
  puts "clock_gate_split: $clones clones"
}
