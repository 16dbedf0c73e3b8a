# =============================================================================
# pdn.tcl    Core grid, bump-aligned M8/M9 mesh, keep-outs of the sensor rail
# =============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

source $::env(WGE_FLOW)/bumps.tcl

# =============================================================================
# Supply nets
# =============================================================================

# The sensor rail is its own pair of nets, joined to nothing but the
# sensor's VDDA and VSSA
foreach {name type} {VDD_SNS POWER VSS_SNS GROUND} {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
}

add_global_connection -net VDD     -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS     -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SNS -inst_pattern {.*} -pin_pattern {^VDDA$}
add_global_connection -net VSS_SNS -inst_pattern {.*} -pin_pattern {^VSSA$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Keep-outs of the core mesh around the sensor rail
# =============================================================================

set sensor {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "wge_sensor"} {
    set sensor $inst
  }
}
set sensor_box [$sensor getBBox]
set sensor_x0  [expr {[$sensor_box xMin] / double($dbu)}]
set sensor_y0  [expr {[$sensor_box yMin] / double($dbu)}]
set sensor_x1  [expr {[$sensor_box xMax] / double($dbu)}]
set sensor_y1  [expr {[$sensor_box yMax] / double($dbu)}]

# Rail geometry: each sensor pad carries four 1.6 um M9 and M8 straps 4 um
# apart under its square, and two M7 straps down to the sensor's pins. The core mesh keeps 2 um from all of it.
set pad_half       [expr {$bump_pad / 2.0}]
set strap_offsets  {-6.0 -2.0 2.0 6.0}
set column_width   1.96
set mesh_width     1.6
set rail_m7_width  0.544
set rail_clearance 2.0

set sensor_pads {}
foreach pad $wge_bump_pads {
  if {[lindex $pad 0] in {VDD_SNS VSS_SNS}} {
    lappend sensor_pads $pad
  }
}

# The first sensor net takes the left quarter of the sensor for its two M7
# straps, the second the right quarter
set rail_strap_gap 2.0
set quarter        [expr {($sensor_x1 - $sensor_x0) / 4.0}]
set rail_strap_x [list \
  [list [expr {$sensor_x0 + $quarter - $rail_strap_gap / 2.0}] [expr {$sensor_x0 + $quarter + $rail_strap_gap / 2.0}]] \
  [list [expr {$sensor_x1 - $quarter - $rail_strap_gap / 2.0}] [expr {$sensor_x1 - $quarter + $rail_strap_gap / 2.0}]]]

set rail_x0 $sensor_x0
set rail_x1 $sensor_x1
set rail_y0 $sensor_y0
set rail_y1 $sensor_y1
foreach pad $sensor_pads {
  lassign $pad net x y
  set rail_x0 [expr {min($rail_x0, $x - $pad_half)}]
  set rail_x1 [expr {max($rail_x1, $x + $pad_half)}]
  set rail_y0 [expr {min($rail_y0, $y - $pad_half)}]
  set rail_y1 [expr {max($rail_y1, $y + $pad_half)}]
}
set strap_x0 [expr {[lindex $rail_strap_x 0 0] - $rail_m7_width / 2.0}]
set strap_x1 [expr {[lindex $rail_strap_x 1 1] + $rail_m7_width / 2.0}]

# M9 keeps clear of each pad's square, M8 also of the pad's straps where they
# reach over to the M7 straps, M7 of the rail's own straps
set keepouts {}
foreach pad $sensor_pads {
  lassign $pad net x y
  lappend keepouts [list M9 \
    [expr {$x - $pad_half - $rail_clearance}] [expr {$y - $pad_half - $rail_clearance}] \
    [expr {$x + $pad_half + $rail_clearance}] [expr {$y + $pad_half + $rail_clearance}]]
  lappend keepouts [list M8 \
    [expr {min($x - $pad_half, $strap_x0) - $rail_clearance}] [expr {$y - $pad_half - $rail_clearance}] \
    [expr {max($x + $pad_half, $strap_x1) + $rail_clearance}] [expr {$y + $pad_half + $rail_clearance}]]
}
lappend keepouts [list M7 \
  [expr {$strap_x0 - $rail_clearance}] [expr {$rail_y0 - $rail_clearance}] \
  [expr {$strap_x1 + $rail_clearance}] [expr {$rail_y1 + $rail_clearance}]]

# Over the sensor the core straps keep 1 um from its M6 supply pins
set pin_clearance 1.0
foreach layer {M5 M6} {
  lappend keepouts [list $layer \
    [expr {$sensor_x0 - $pin_clearance}] [expr {$sensor_y0 - $pin_clearance}] \
    [expr {$sensor_x1 + $pin_clearance}] [expr {$sensor_y1 + $pin_clearance}]]
}

set obstructions {}
foreach keepout $keepouts {
  lassign $keepout layer x0 y0 x1 y1
  lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}

# =============================================================================
# Core grid
# =============================================================================

define_pdn_grid -name core -voltage_domains CORE

# Rows and the stock M5/M6 straps for the top's cells
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(WGE_M5_STRAP_WIDTH) -spacing $::env(WGE_M5_STRAP_SPACING) \
  -pitch $::env(WGE_M5_STRAP_PITCH) -offset $::env(WGE_M5_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 over the top's own rows: a VDD and a VSS strap every 5.4 um. Over the
# lanes the lanes' grid below takes M7 whole (the top routes no signal there).
set m7_pitch 5.4
add_pdn_stripe -grid core -layer M7 -width $rail_m7_width -pitch $m7_pitch \
  -spacing [expr {$m7_pitch / 2.0 - $rail_m7_width}] -offset 1.0

# M8 over the whole die: 1.6 um straps, VDD and VSS alternating 2.7 um apart.
# A lane's current enters the grid at its M6 pin rows, which repeat every
# 10.8 um, two M8 pitches, with VDD and VSS 0.384 um apart and the order
# turned over in the mirrored lanes. The straps are phased so that the pin
# row farthest from a strap of its own rail is as near as it can be (1.24 um
# from the strap's centre line, against 2.62 um at the earlier phase, which
# suited only one rail in each arm). (Straps of 0.48 um alternating 0.54 um
# apart, one over every pin row, raised the drop: the drop analysis models a
# 1.6 um strap by two lines of resistors and a narrow one by a single line.)
set m8_width  1.6
set m8_pitch  5.4
set pitch_dbu [expr {round($m8_pitch * $dbu)}]
set lane      [[ord::get_db] findMaster wge_lane]

# Pin row phases along the M8 pitch, VSS shifted by half a pitch, so that
# every entry wants a VDD strap centred on it
set pin_phases {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] != $lane} {
    continue
  }
  set box [$inst getBBox]
  foreach mterm [$lane getMTerms] {
    if {[$mterm getName] ni {VDD VSS}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] != "M6"} {
          continue
        }
        set centre [expr {([$geometry yMin] + [$geometry yMax]) / 2}]
        switch [$inst getOrient] {
          R0      { set y [expr {[$box yMin] + $centre}] }
          MX      { set y [expr {[$box yMax] - $centre}] }
          default { utl::error FLW 964 "wge pdn: lane [$inst getName] must stand in R0 or MX" }
        }
        if {[$mterm getName] == "VSS"} {
          incr y [expr {$pitch_dbu / 2}]
        }
        lappend pin_phases [expr {$y % $pitch_dbu}]
      }
    }
  }
}
set pin_phases [lsort -unique -integer $pin_phases]

# VDD phase with the smallest distance to the farthest pin row
set m8_reach $pitch_dbu
for {set phase 0} {$phase < $pitch_dbu} {incr phase 4} {
  set reach 0
  foreach pin $pin_phases {
    set distance [expr {abs($pin - $phase)}]
    set reach    [expr {max($reach, min($distance, $pitch_dbu - $distance))}]
  }
  if {$reach < $m8_reach} {
    set m8_reach $reach
    set m8_phase $phase
  }
}
utl::info FLW 965 [format "wge pdn: M8 VDD straps at %.3f um modulo %.1f um, pin rows within %.3f um of a strap centre" \
  [expr {$m8_phase / double($dbu)}] $m8_pitch [expr {$m8_reach / double($dbu)}]]

add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch \
  -spacing [expr {$m8_pitch / 2.0 - $m8_width}] -offset [expr {$m8_phase / double($dbu)}] -starts_with POWER

# M9 in columns under the bump pads: eight 1.96 um straps of each rail,
# 3.125 um apart, centred on its pads' x, so that VDD and VSS columns
# alternate every 25 um and the whole layer is one even pattern. Six straps
# of each column lie under the pad. All straps come from one command, since
# pdngen drops a strap that stands 2 um or less from one of another command.
set m9_nets {}
foreach net {VDD VSS} {
  lappend m9_nets {*}[lrepeat 8 $net]
}
set m9_pitch [expr {$bump_pitch / [llength $m9_nets]}]
add_pdn_stripe -grid core -layer M9 -width $column_width -pitch $bump_pitch \
  -spacing [expr {$m9_pitch - $column_width}] -offset [expr {$lattice_step - 3.5 * $m9_pitch}] \
  -nets $m9_nets

# Via pitches that the ASAP7 deck accepts between the upper layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Lanes: the drop analysis draws each lane's current from the middle of each
# of its M6 pins, so M7 over a lane is a solid set of straps, VDD and VSS
# alternating at the layer's spacing for their width, with a VDD strap and a
# VSS strap each half a strap pitch from the lane's vertical centre line;
# each lands on every M6 pin of its net and rises to every M8 strap of its
# net that it crosses.
set m7_spacing    [expr {[[$tech findLayer M7] getSpacing [expr {round($rail_m7_width * $dbu)}]] / double($dbu)}]
set lane_m7_pitch [expr {2 * ($rail_m7_width + $m7_spacing)}]
set lane_offset   [expr {$lane_m7_pitch / 4.0}]
set lane_width    [expr {[$lane getWidth] / double($dbu)}]
set lane_centre   [expr {$lane_width / 2.0}]
set lane_first    [expr {$lane_centre - $lane_offset - $lane_m7_pitch * floor(($lane_centre - $lane_offset - $rail_m7_width) / $lane_m7_pitch)}]
define_pdn_grid -name lanes -macro -cells wge_lane -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid lanes -layer M7 -width $rail_m7_width -pitch $lane_m7_pitch \
  -spacing [expr {$lane_m7_pitch / 2.0 - $rail_m7_width}] -offset $lane_first -starts_with POWER
# V6 at the deck's least pitch (46 nm between cuts): 28 cuts on each pin
# crossing, where the lane's current is densest
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid lanes -layers {M7 M8}

# The stock step runs pdngen after this file; sensor_rail.tcl then removes
# the keep-outs and draws the sensor rail from the variables set here.
