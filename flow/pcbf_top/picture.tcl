# Picture of a database of the top for runs/, through the GUI on a virtual display
#
#   xvfb-run -a openroad -exit flow/pcbf_top/picture.tcl   with STAGE_ODB and PICTURE set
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

  # Cells need about 0.3 um a pixel to show
  save_image -resolution 0.3 $::env(PICTURE)
}
