# ============================================================================
# layout_image.tcl    Picture of a block's layout from its database
# ============================================================================
# Run by OpenROAD in batch mode, which opens its GUI off screen for the
# picture and closes it again: IMAGE_ODB is the database, IMAGE_PNG the
# picture. Cells, macros, pins and the power straps from M5 up are shown;
# the rails and any signal routing are left out so that the placement reads
# clearly. With IMAGE_ROUTING = 1 the signal and clock wires of every layer
# are drawn as well, for a routed database.

read_db $::env(IMAGE_ODB)

# Width of the picture in pixels; a routed picture is kept smaller, since
# its wires make a large file (IMAGE_PIXELS)
set image_pixels [expr { [info exists ::env(IMAGE_PIXELS)] ? $::env(IMAGE_PIXELS) : 1600 }]

set die        [[ord::get_db_block] getDieArea]
set die_width  [ord::dbu_to_microns [$die dx]]
set resolution [expr { $die_width / $image_pixels }]
set ::show_routing [expr { [info exists ::env(IMAGE_ROUTING)] && $::env(IMAGE_ROUTING) }]

proc draw_image { resolution } {
  gui::clear_highlights -1
  gui::clear_selections
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  if { !$::show_routing } {
    foreach layer { M1 M2 M3 M4 V1 V2 V3 V4 } {
      gui::set_display_controls "Layers/$layer" visible false
    }
  }
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  if { !$::show_routing } {
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
  }
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit

  save_image -resolution $resolution $::env(IMAGE_PNG)
}

gui::show "draw_image $resolution" false
if { ![file exists $::env(IMAGE_PNG)] } {
  utl::error FLW 920 "No picture written to $::env(IMAGE_PNG)."
}
