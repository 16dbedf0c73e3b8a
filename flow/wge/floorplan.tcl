# =============================================================================
# floorplan.tcl    L-shaped outline, lanes, sensor, keep-outs and pins
# =============================================================================
#
# Sourced twice by the stock floorplan step: before it (no rows yet), to set
# the outline, and right after it makes the rows (as its FOOTPRINT_TCL), to
# place the lanes, the sensor and the pins.
# Every size follows the lane and sensor masters, read from the database.
#
#  y=H  +----+----+----+--+----+----+
#       | L0 | L1 | L2 |RG| L3 | L4 |   rp_* and thr_req on the top edge
#       |    |    |    |SN|    |    |   of the register channel (RG, SN)
#       +----+----+----+--+----+----+
#       |           spine           |   scan and test on the left edge
#  H/2  +--drn---+                  |
#                |   +----+----+----+
#             opd|hub| L5 | L6 | L7 |
#  y=0           +---+----+----+----+
#       x=0      x=W/3

set block     [ord::get_db_block]
set db        [ord::get_db]
set dbu       [$block getDbUnitsPerMicron]
set tech      [ord::get_db_tech]

# =============================================================================
# Masters and grids
# =============================================================================

set lane_master   [$db findMaster wge_lane]
set sensor_master [$db findMaster wge_sensor]
set lane_width    [expr {[$lane_master getWidth]    / double($dbu)}]
set lane_height   [expr {[$lane_master getHeight]   / double($dbu)}]
set sensor_width  [expr {[$sensor_master getWidth]  / double($dbu)}]
set sensor_height [expr {[$sensor_master getHeight] / double($dbu)}]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site != "NULL"} {
    break
  }
}
set site_width    [expr {[$site getWidth]  / double($dbu)}]
set row_height    [expr {[$site getHeight] / double($dbu)}]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# =============================================================================
# Dimensions
# =============================================================================

# Plain channel between neighbouring lanes: the specification's limit, less
# one M5 track, since place_macro moves each lane by up to half a track to
# put its pins on the tracks
set channel_limit  12.0
set track_slack    [expr {[[$tech findLayer M5] getPitch] / double($dbu)}]
set channel        [expr {$channel_limit - $track_slack}]

# Spine: its widest cross-section is just right of the hub, where the
# activation broadcast (shared by all lanes) and the private buses of the six
# lanes on that side pass. Lane pins split into shared ones (activation word,
# configuration, test, reset) and private ones (gradient word, drain word,
# readies, busy, scan chains).
set shared_pins    [list act_valid act_data cfg_rows cfg_cols scan_en test_mode rst_n]
set shared_bits    0
set private_bits   0
foreach mterm [$lane_master getMTerms] {
  if {[$mterm getSigType] != "SIGNAL"} {
    continue
  }
  set name [regsub {\[.*\]$} [$mterm getName] ""]
  if {$name == "clk"} {
    continue
  }
  if {$name in $shared_pins} {
    incr shared_bits
  } else {
    incr private_bits
  }
}
set lanes_right_of_hub 6
set spine_wires    [expr {$shared_bits + $lanes_right_of_hub * $private_bits}]

# Horizontal tracks per um on M4 and M6 (M2 is left to the cells), less the
# stock global-route derating of 25% and a 70% fill at the cross-section,
# which leaves room for the lanes' pin escapes and local wiring.
set m4_pitch       [expr {[[$tech findLayer M4] getPitch] / double($dbu)}]
set m6_pitch       [expr {[[$tech findLayer M6] getPitch] / double($dbu)}]
set route_derate   0.75
set route_fill     0.70
set tracks_per_um  [expr {(1.0 / $m4_pitch + 1.0 / $m6_pitch) * $route_derate * $route_fill}]

# Spine height in whole row pairs, so that the inner corner lies on a row edge
set spine_height   [snap_up [expr {$spine_wires / $tracks_per_um}] [expr {2 * $row_height}]]

# Arms: each lane row is one lane tall, rounded up to whole rows
set arm_height     [snap_up $lane_height $row_height]
set die_height     [expr {2 * $arm_height + $spine_height}]

# Register channel between L2 and L3: the sensor with its 4 um keep-out,
# plus a 2 um column of rows on each side for the register block, whose
# cells continue above the sensor. It must also hold the sensor rail's two
# 16 um bump pads, with 1 um to spare, on free points of the combined 25 um
# bump lattice (one coordinate an odd multiple of 25 um, the other a
# multiple of 50 um; bumps.tcl) above the spine. Where it starts depends on
# the plain channels, so both are chosen together below.
set sensor_halo    4.0
set channel_margin 2.0
set register_min   [expr {$sensor_width + 2 * $sensor_halo + 2 * $channel_margin}]
set lattice_step   25.0
set bump_pad       16.0
set pad_margin     1.0
set pad_reach      [expr {$bump_pad / 2.0 + $pad_margin}]
set channel_y0     [expr {$die_height - $lane_height}]

# Narrowest register channel that starts at x0 and holds two pads
proc register_channel {x0 minimum reach step y0 y1} {
  set edges {}
  for {set i 1} {$i * $step - $reach < $x0 + 4 * $step} {incr i} {
    for {set j 1} {$j * $step + $reach <= $y1} {incr j} {
      set x [expr {$i * $step}]
      set y [expr {$j * $step}]
      if {($i + $j) % 2 == 1 && $x - $reach >= $x0 && $y - $reach >= $y0} {
        lappend edges [expr {$x + $reach}]
      }
    }
  }
  set edges [lsort -real $edges]
  return [expr {max($minimum, [lindex $edges 1] - $x0)}]
}

# The plain channels may be narrower than their limit where that lets the
# register channel meet a lattice column without widening: the widest plain
# channel that does so wins, else the pair with the narrowest die. Plain
# channels carry only supply and taps, so 8 um is their floor.
set channel_floor  8.0
set best_width     1e9
for {set trial $channel} {$trial >= $channel_floor} {set trial [expr {$trial - $track_slack}]} {
  set x0    [expr {3 * $lane_width + 2 * $trial}]
  set width [register_channel $x0 $register_min $pad_reach $lattice_step $channel_y0 $die_height]
  set total [expr {5 * $lane_width + 3 * $trial + $width}]
  if {$width <= $register_min + 1e-6} {
    set best_channel   $trial
    set register_width $width
    break
  }
  if {$total < $best_width - 1e-6} {
    set best_width     $total
    set best_channel   $trial
    set register_width $width
  }
}
set channel        $best_channel
set register_x     [expr {3 * $lane_width + 2 * $channel}]

# Width: five lanes, three plain channels and the register channel, rounded
# so that W/3 falls on the site grid; the register channel absorbs the rest
set die_width      [expr {5 * $lane_width + 3 * $channel + $register_width + $track_slack}]
set die_width      [snap_up $die_width [expr {3 * $site_width}]]
set register_width [expr {$die_width - 5 * $lane_width - 3 * $channel - $track_slack}]

# Notch: the local memory's corner of the L
set notch_width    [expr {$die_width / 3.0}]
set notch_height   [expr {$die_height / 2.0}]

# Hub column at the notch's right edge, up to L5: (a + 2r)/3 wide
set hub_width      [expr {($lane_width + 2 * $register_width) / 3.0}]

# Lane origins: top arm in R0 from the left edge; bottom arm in MX from the
# hub, with L6 and L7 under L3 and L4
set top_lane_y     [expr {$die_height - $lane_height}]
set lane_x [list \
  0.0 \
  [expr {$lane_width + $channel}] \
  [expr {2 * ($lane_width + $channel)}] \
  [expr {$register_x + $register_width}] \
  [expr {$register_x + $register_width + $lane_width + $channel}] \
  [expr {$notch_width + $hub_width}] \
  [expr {$register_x + $register_width}] \
  [expr {$register_x + $register_width + $lane_width + $channel}]]

utl::info FLW 940 [format "wge floorplan: lane %.3f x %.3f, channel %.3f, register channel %.3f, hub %.3f, spine %.3f (%d wires, %.1f tracks/um)" \
  $lane_width $lane_height $channel $register_width $hub_width $spine_height $spine_wires $tracks_per_um]
utl::info FLW 941 [format "wge floorplan: die W %.3f x H %.3f, notch %.3f x %.3f" \
  $die_width $die_height $notch_width $notch_height]

# =============================================================================
# Outline (before the stock step)
# =============================================================================

# The die is the real L: OpenROAD takes a rectilinear DIEAREA, cuts the rows
# to it and obstructs every layer over the notch. Lanes sit flush with the
# outline, so the core is the whole die.
if {[llength [$block getRows]] == 0} {
  set outline [list \
    $notch_width 0 \
    $die_width   0 \
    $die_width   $die_height \
    0            $die_height \
    0            $notch_height \
    $notch_width $notch_height]
  set ::env(DIE_AREA)  $outline
  set ::env(CORE_AREA) $outline
  return
}

# Rows along a horizontal edge of the outline go: their outer rail would lie
# on the edge, half outside the die, and could take no via.
set edges_y [list 0 [expr {round($notch_height * $dbu)}] [expr {round($die_height * $dbu)}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] in $edges_y || [$box yMax] in $edges_y} {
    odb::dbRow_destroy $row
  }
}

# =============================================================================
# Lanes (after the stock step)
# =============================================================================

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "wge_lane"} {
    lappend lanes [$inst getName]
  }
}
set lanes [lsort -dictionary $lanes]
if {[llength $lanes] != 8} {
  utl::error FLW 942 "wge floorplan: expected 8 wge_lane instances, found [llength $lanes]"
}

# place_macro moves each lane so that its pins lie on the routing tracks; a
# lane pushed past the outline that way goes one track further in
set die_box [$block getDieArea]
foreach name $lanes x $lane_x index {0 1 2 3 4 5 6 7} {
  if {$index < 5} {
    set y $top_lane_y
    set orient R0
  } else {
    set y 0.0
    set orient MX
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set box [[$block findInst $name] getBBox]
  if {[$box xMax] > [$die_box xMax] || [$box yMax] > [$die_box yMax]} {
    place_macro -macro_name $name -orientation $orient -location [list \
      [expr {[$box xMax] > [$die_box xMax] ? $x - $track_slack : $x}] \
      [expr {[$box yMax] > [$die_box yMax] ? $y - $track_slack : $y}]]
    set box [[$block findInst $name] getBBox]
  }
  utl::info FLW 943 [format "wge floorplan: L%d %s at (%.3f, %.3f) %s" $index $name \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $orient]
}

# Plain channels as placed: L0-L1, L1-L2, L3-L4 above, L5-L6, L6-L7 below
foreach {left right} {0 1 1 2 3 4 5 6 6 7} {
  set gap [expr {([[[$block findInst [lindex $lanes $right]] getBBox] xMin] - \
                  [[[$block findInst [lindex $lanes $left]] getBBox] xMax]) / double($dbu)}]
  if {$gap > $channel_limit} {
    utl::error FLW 947 [format "wge floorplan: channel L%d-L%d is %.3f um" $left $right $gap]
  }
  utl::info FLW 948 [format "wge floorplan: channel L%d-L%d %.3f um" $left $right $gap]
}

# =============================================================================
# Sensor and its keep-out
# =============================================================================

# At the foot of the register channel, its keep-out touching the spine; its
# pins on the south edge face the sensor control in the spine. The sensor's
# M5 pins sit on the M5 tracks when its origin lies on a multiple of both the
# M5 pitch and the site width (0.432 um in ASAP7).
set sensor_inst    [lindex [get_cells -hierarchical -filter "ref_name == wge_sensor"] 0]
set sensor_name    [get_full_name $sensor_inst]
set sensor_grid    [$site getWidth]
while {$sensor_grid % [[$tech findLayer M5] getPitch] != 0} {
  incr sensor_grid [$site getWidth]
}
set sensor_grid    [expr {$sensor_grid / double($dbu)}]
set sensor_x       [expr {$register_x + ($register_width - $sensor_width) / 2.0}]
set sensor_x       [expr {round($sensor_x / $sensor_grid) * $sensor_grid}]
set spine_top      [expr {$arm_height + $spine_height}]
set sensor_y       [expr {$spine_top + $sensor_halo}]
place_macro -macro_name $sensor_name -location [list $sensor_x $sensor_y] -orientation R0
set sensor_box     [[$block findInst $sensor_name] getBBox]
set sensor_x       [expr {[$sensor_box xMin] / double($dbu)}]
set sensor_y       [expr {[$sensor_box yMin] / double($dbu)}]
utl::info FLW 944 [format "wge floorplan: sensor %s at (%.3f, %.3f)" $sensor_name $sensor_x $sensor_y]

# No cell within 4 um: the instance halo cuts the rows (so no tap cell lands
# there either) and a blockage keeps the placer out. Its own obstructions
# keep signals off M1 to M5 above it. The keep-out gets no routing blockage,
# since the pins on the south edge are reached through it.
set halo_dbu [expr {round($sensor_halo * $dbu)}]
odb::dbBox_create [$block findInst $sensor_name] $halo_dbu $halo_dbu $halo_dbu $halo_dbu
create_blockage -region [list \
  [expr {$sensor_x - $sensor_halo}] \
  [expr {$sensor_y - $sensor_halo}] \
  [expr {$sensor_x + $sensor_width + $sensor_halo}] \
  [expr {$sensor_y + $sensor_height + $sensor_halo}]]

# =============================================================================
# Plain channels
# =============================================================================

# Soft blockages keep global placement out of the plain channels, which
# carry only the lanes' supply and taps; legalisation may still use them.
foreach left {0 1 3} {
  set x0 [expr {[lindex $lane_x $left] + $lane_width}]
  create_blockage -soft -region [list $x0 $top_lane_y [expr {$x0 + $channel}] $die_height]
}
foreach left {5 6} {
  set x0 [expr {[lindex $lane_x $left] + $lane_width}]
  create_blockage -soft -region [list $x0 0 [expr {$x0 + $channel}] $lane_height]
}

# =============================================================================
# Pins
# =============================================================================

# Pins are 0.5 um long, minimum width, centred on a track of their layer.
# On the two vertical edges they use M4, on the horizontal edges M5.
set pin_length 0.5

proc track_list {layer_name} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  if {[[[ord::get_db_tech] findLayer $layer_name] getDirection] == "HORIZONTAL"} {
    set origins [$grid getGridY]
  } else {
    set origins [$grid getGridX]
  }
  set tracks {}
  foreach t $origins {
    lappend tracks [expr {$t / double($dbu)}]
  }
  return $tracks
}

proc bus_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Pins on M5 keep clear of the core grid's M5 straps, a VSS and a VDD strap
# in every pitch (the power grid's WGE_M5_STRAP_* settings). pdngen cuts a
# strap short where it meets a pin, so the rows under the drain port had no
# via up to M5 and fed their cells from 30 um away along M2.
set strap_width    $::env(WGE_M5_STRAP_WIDTH)
set strap_spacing  $::env(WGE_M5_STRAP_SPACING)
set strap_offset   $::env(WGE_M5_STRAP_OFFSET)
set strap_low      [expr {round(($strap_offset - $strap_width / 2.0) * $dbu) / double($dbu)}]
set strap_high     [expr {round(($strap_offset + $strap_width * 1.5 + $strap_spacing) * $dbu) / double($dbu)}]
set ::wge_m5_straps [list $strap_low $strap_high $::env(WGE_M5_STRAP_PITCH)]
set ::wge_m5_strap_clearance 0.2

# Pins on M4 whose length reaches an M5 strap keep clear of the rails'
# via stacks there (pdn.tcl: M2 followpins on every row edge, joined to each
# M5 strap by an M2-M5 stack whose M4 pad is 0.024 um high). pdngen leaves out
# a stack whose M4 pad would come within spacing of a pin: on top-route-5
# the clock pin, 0.012 um below the VSS rail at y 112.32 um, took away the
# stack at the strap x 173.1 um beside the clock entry buffer, the worst
# point of the VSS drop. Such pins skip the tracks within 0.06 um of a rail.
set ::wge_rail_pitch $row_height
set ::wge_rail_clearance 0.06

# 1 when a pin on the track, spanning 'span' (from, to) across it, would
# cut a strap (M5) or a rail's via stack (M4)
proc under_strap {layer track span} {
  lassign $::wge_m5_straps low high pitch
  set clearance $::wge_m5_strap_clearance
  switch $layer {
    M5 {
      set phase [expr {fmod($track, $pitch)}]
      return [expr {$phase > $low - $clearance && $phase < $high + $clearance}]
    }
    M4 {
      lassign $span from to
      set first [expr {int(floor(($from - $high - $clearance) / $pitch))}]
      set last  [expr {int(floor(($to - $low + $clearance) / $pitch))}]
      set reaches 0
      for {set k $first} {$k <= $last} {incr k} {
        set band_low  [expr {$k * $pitch + $low - $clearance}]
        set band_high [expr {$k * $pitch + $high + $clearance}]
        if {$to > $band_low && $from < $band_high} {
          set reaches 1
        }
      }
      if {!$reaches} {
        return 0
      }
      set rail [expr {round($track / $::wge_rail_pitch) * $::wge_rail_pitch}]
      return [expr {abs($track - $rail) < $::wge_rail_clearance}]
    }
  }
  return 0
}

# Spreads pins evenly over [from, to] along one edge, on tracks of the layer
proc place_pin_row {pins edge layer from to length} {
  set width  [[[ord::get_db_tech] findLayer $layer] getWidth]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set width  [expr {$width / double($dbu)}]
  lassign $edge side position
  switch $side {
    right  { set span [list $position [expr {$position + $length}]] }
    left   { set span [list $position [expr {$position + $length}]] }
    bottom { set span [list $position [expr {$position + $length}]] }
    top    { set span [list [expr {$position - $length}] $position] }
  }
  set tracks {}
  foreach t [track_list $layer] {
    if {$t >= $from && $t <= $to && ![under_strap $layer $t $span]} {
      lappend tracks $t
    }
  }
  set count  [llength $pins]
  set step   [expr {[llength $tracks] / double($count)}]
  if {$step < 2} {
    utl::error FLW 945 "wge floorplan: $count pins do not fit between $from and $to on $layer"
  }
  set index 0
  foreach pin $pins {
    set track [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
    switch $side {
      right {
        place_pin -pin_name $pin -layer $layer -pin_size [list $length $width] \
          -location [list [expr {$position + $length / 2.0}] $track]
      }
      left {
        place_pin -pin_name $pin -layer $layer -pin_size [list $length $width] \
          -location [list [expr {$position + $length / 2.0}] $track]
      }
      bottom {
        place_pin -pin_name $pin -layer $layer -pin_size [list $width $length] \
          -location [list $track [expr {$position + $length / 2.0}]]
      }
      top {
        place_pin -pin_name $pin -layer $layer -pin_size [list $width $length] \
          -location [list $track [expr {$position - $length / 2.0}]]
      }
    }
    incr index
  }
}

# Operand port on the notch's right edge, into the hub. Its lower 2 um and
# the stretch beside the spine are left to clk and rst_n.
set corner_gap [expr {$spine_height / 2.0}]
set opd_pins   [concat [bus_bits opd_data*] [bus_bits opd_valid] [bus_bits opd_last] [bus_bits opd_ready]]
place_pin_row $opd_pins [list right $notch_width] M4 2.0 [expr {$notch_height - $corner_gap}] $pin_length

# Core clock and reset at the inner corner, beside the spine: the clock comes
# from the core's side with the operand and drain ports it times, and the
# root sits next to the spine, whose two ends are equally far from it.
place_pin_row [list clk rst_n] [list right $notch_width] M4 \
  [expr {$notch_height - $corner_gap + 1.0}] [expr {$notch_height - 1.0}] $pin_length

# Drain port on the notch's top edge, towards the inner corner, under the
# drain collector in the spine's upper half
set drn_pins   [concat [bus_bits drn_data*] [bus_bits drn_valid] [bus_bits drn_last] [bus_bits drn_ready]]
set drn_span   [expr {[llength $drn_pins] * 6 * [[$tech findLayer M5] getPitch] / double($dbu)}]
place_pin_row $drn_pins [list bottom $notch_height] M5 \
  [expr {$notch_width - 2.0 - $drn_span}] [expr {$notch_width - 2.0}] $pin_length

# Register port, its clock and the throttle request on the top edge, at the
# register channel
set rp_pins    [concat [bus_bits rp_clk] [bus_bits rp_req] [bus_bits rp_we] [bus_bits rp_addr*] \
  [bus_bits rp_wdata*] [bus_bits rp_ack] [bus_bits rp_rdata*] [bus_bits thr_req]]
place_pin_row $rp_pins [list top $die_height] M5 \
  [expr {$register_x + 1.0}] [expr {$register_x + $register_width - 1.0}] $pin_length

# Scan and test pins on the left edge, where the spine meets it: the only
# edge that opens into the spine apart from the memory's inner edges and the
# register channel. The chains start at L0 and L1 beside it.
set test_pins  [concat [bus_bits scan_en] [bus_bits test_mode] [bus_bits scan_in*] [bus_bits scan_out*]]
place_pin_row $test_pins [list left 0.0] M4 [expr {$notch_height + 1.0}] [expr {$notch_height + $corner_gap - 1.0}] $pin_length

# Every port must be placed by now
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] != "SIGNAL"} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 946 "wge floorplan: port [$bterm getName] has no place on the outline"
  }
}
