# Long nets first, with a margin of their own: sign-off reads their slew up to 1.3 times the estimate
# at global route, where other nets read within a few ps (LONG_NET_LENGTH in um, on the cell pins' box).
# The other nets are held as dont_touch for that pass of the given repair command, and the caller then
# repairs all nets with SLEW_MARGIN.
proc repair_long_nets_first {{repair repair_design_helper}} {
  if {![info exists ::env(LONG_NET_SLEW_MARGIN)]} {
    return
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {$::env(LONG_NET_LENGTH) * $dbu}]
  set held {}
  set long 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 1} {
      set xs [lsort -integer $xs]
      set ys [lsort -integer $ys]
      set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
      if {$span >= $reach} {
        incr long
        continue
      }
    }
    $net setDoNotTouch 1
    lappend held $net
  }
  utl::report "long_nets: $long nets of $::env(LONG_NET_LENGTH) um and more repaired first, at $::env(LONG_NET_SLEW_MARGIN)%"
  set margin $::env(SLEW_MARGIN)
  set ::env(SLEW_MARGIN) $::env(LONG_NET_SLEW_MARGIN)
  $repair
  set ::env(SLEW_MARGIN) $margin
  foreach net $held {
    $net setDoNotTouch 0
  }
}
