# Picture of an ECO's changes for runs/, run under xvfb-run: the area around the ECO's cells
# (ECO_PATTERN, such as eco1_*), with those cells highlighted and the rest of the layout drawn
#
# The image can only be saved from inside the GUI, so the script sources itself there.

if {![info exists ::in_view]} {
  read_db $::env(STAGE_ODB)
  gui::show "set ::in_view 1; source [file normalize [info script]]" false
} else {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[string match $::env(ECO_PATTERN) [$inst getName]]} {
      lappend boxes [$inst getBBox]
    }
  }
  if {[llength $boxes] == 0} {
    error "picture_eco: no cell matches $::env(ECO_PATTERN)"
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set margin 5000
  set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] \
    [expr {$y1 + $margin}]] {ord::dbu_to_microns $value}]

  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  select -type Inst -name $::env(ECO_PATTERN) -highlight 0
  save_image -area $area -resolution 0.15 $::env(PICTURE)
}
