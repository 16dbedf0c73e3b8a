# =============================================================================
# sensor_rail.tcl    Sensor rail from its two bumps to VDDA and VSSA
# =============================================================================
#
# Runs after pdngen, in the session of pdn.tcl, whose geometry it reuses.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
foreach name {obstructions sensor sensor_pads rail_strap_x bump_pad strap_offsets
              mesh_width rail_m7_width sensor_x0 sensor_y0 sensor_x1 sensor_y1} {
  set $name [set ::$name]
}
set pad_half [expr {$bump_pad / 2.0}]

# The core mesh is in place: its keep-outs go
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# Via arrays and boxes of the supply nets (add_via_array, add_box)
source $::env(WGE_FLOW)/supply_shapes.tcl

# The sensor's supply pins on M6, in um, by net; the sensor stands in R0
if {[$sensor getOrient] != "R0"} {
  utl::error FLW 962 "wge pdn: the sensor must stand in R0"
}
lassign [$sensor getOrigin] origin_x origin_y
set sensor_pins [dict create]
foreach iterm [$sensor getITerms] {
  set net [$iterm getNet]
  if {$net == "NULL" || [$net getName] ni {VDD_SNS VSS_SNS}} {
    continue
  }
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[[$geometry getTechLayer] getName] != "M6"} {
        continue
      }
      dict lappend sensor_pins [$net getName] [list \
        [expr {([$geometry xMin] + $origin_x) / double($dbu)}] [expr {([$geometry yMin] + $origin_y) / double($dbu)}] \
        [expr {([$geometry xMax] + $origin_x) / double($dbu)}] [expr {([$geometry yMax] + $origin_y) / double($dbu)}]]
    }
  }
}

# Each net's two M7 straps run from its pad's square down over every pin of
# the net that they cross
set side 0
foreach pad $sensor_pads {
  lassign $pad name x y
  set net   [$block findNet $name]
  set swire [odb::dbSWire_create $net ROUTED]
  set pad_box [list [expr {$x - $pad_half}] [expr {$y - $pad_half}] [expr {$x + $pad_half}] [expr {$y + $pad_half}]]

  set m9_boxes {}
  set m8_boxes {}
  foreach offset $strap_offsets {
    set m9 [list [expr {$x + $offset - $mesh_width / 2.0}] [lindex $pad_box 1] \
                 [expr {$x + $offset + $mesh_width / 2.0}] [lindex $pad_box 3]]
    set m8 [list [lindex $pad_box 0] [expr {$y + $offset - $mesh_width / 2.0}] \
                 [lindex $pad_box 2] [expr {$y + $offset + $mesh_width / 2.0}]]
    add_box $swire M9 $m9
    add_box $swire M8 $m8
    lappend m9_boxes $m9
    lappend m8_boxes $m8
  }
  foreach m9 $m9_boxes {
    foreach m8 $m8_boxes {
      add_via_array $swire M8 M9 $m8 $m9 {0.114 0.114}
    }
  }

  # The net's port is the pad: its M9 straps under the pad's square
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  foreach m9 $m9_boxes {
    odb::dbBox_create $bpin [$tech findLayer M9] \
      {*}[lmap value $m9 {expr {round($value * $dbu)}}]
  }
  $bpin setPlacementStatus FIRM

  set strap_x [lindex $rail_strap_x $side]
  incr side

  # The sensor comes without a layout, so its M6 supply pins exist only in
  # its LEF: the rail draws an M6 pad of its own over each pin, which the
  # straps' V6 vias land on and which the GDS then carries
  set pins [dict get $sensor_pins $name]
  foreach pin $pins {
    add_box $swire M6 $pin
  }
  set pin_y0 $sensor_y1
  set pin_y1 $sensor_y0
  foreach pin $pins {
    set pin_y0 [expr {min($pin_y0, [lindex $pin 1])}]
    set pin_y1 [expr {max($pin_y1, [lindex $pin 3])}]
  }
  set landed 0
  foreach sx $strap_x {
    # An M7 strap must cross the pad's M8 straps, so the pad's square is
    # widened to the sensor when the strap lies outside it
    set m7 [list [expr {$sx - $rail_m7_width / 2.0}] [expr {min($pin_y0, $y - $pad_half)}] \
                 [expr {$sx + $rail_m7_width / 2.0}] [expr {max($pin_y1, $y + $pad_half)}]]
    add_box $swire M7 $m7
    foreach m8 $m8_boxes {
      set m8_long [list [expr {min([lindex $m8 0], [lindex $m7 0])}] [lindex $m8 1] \
                        [expr {max([lindex $m8 2], [lindex $m7 2])}] [lindex $m8 3]]
      add_box $swire M8 $m8_long
      add_via_array $swire M7 M8 $m7 $m8_long {0.078 0.078}
    }
    foreach pin $pins {
      incr landed [add_via_array $swire M6 M7 $pin $m7 {0.34 0.08}]
    }
  }
  if {$landed == 0} {
    utl::error FLW 960 "wge pdn: the $name straps reach none of the sensor's pins"
  }
  utl::info FLW 961 [format "wge pdn: %s pad at (%.1f, %.1f), %d vias onto the sensor" $name $x $y $landed]
}
