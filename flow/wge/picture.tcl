# =============================================================================
# picture.tcl    Picture of the placed top from its database
# =============================================================================
#
# Run by OpenROAD in batch mode with its GUI off screen: IMAGE_ODB is the
# database, IMAGE_PNG the picture. Lanes, the sensor and the keep-outs are
# drawn, and the registers of each of the top's units in its own colour: compressors and operand port,
# drain collector, lane feet, register block and sensor control. Other cells
# are too small to show at this scale, and the supply grid covers the whole
# die and would hide them, so no wiring is drawn.

read_db $::env(IMAGE_ODB)

# Width of the picture in pixels
set image_pixels 1600

set die        [[ord::get_db_block] getDieArea]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / $image_pixels}]

# Highlight group of each unit's registers
set unit_groups {
  u_operand_port     0
  u_act_compressor   0
  u_grad_compressor  0
  u_drain            1
  u_foot*            2
  u_regs             3
  u_config           3
  u_sensor_ctrl      3
  u_rp_reset_sync    3
}

proc draw_image {resolution unit_groups} {
  gui::clear_highlights -1
  gui::clear_selections
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Blockages/*" visible true
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(u_[a-z_0-9]+)\.} [$inst getName] -> unit]} {
      continue
    }
    foreach {pattern group} $unit_groups {
      if {[string match $pattern $unit]} {
        gui::highlight_inst [$inst getName] $group
        break
      }
    }
  }
  gui::fit
  save_image -resolution $resolution $::env(IMAGE_PNG)
}

gui::show [list draw_image $resolution $unit_groups] false
if {![file exists $::env(IMAGE_PNG)]} {
  utl::error FLW 990 "No picture written to $::env(IMAGE_PNG)."
}
