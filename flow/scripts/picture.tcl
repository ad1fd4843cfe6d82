# Picture of a database for runs/, run under xvfb-run
#
# The image can only be saved from inside the GUI, so the script sources itself there.

if {![info exists ::in_view]} {
  read_db $::env(STAGE_ODB)
  gui::show "set ::in_view 1; source [file normalize [info script]]" false
} else {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true

  # Cells show only in the detailed view, at 0.3 um a pixel or finer
  save_image -resolution 0.3 $::env(PICTURE)
}
