# ============================================================================
# floorplan.tcl    Lane macros, keep-outs and south-edge pins
# ============================================================================
# Sourced by the flow once the outline, rows and tracks exist (FOOTPRINT_TCL).
#
# Outline
# -------
# The lane core holds the cells, the taps and the six register files at 52%
# at the final layout. From the synthesised netlist (20,446 cells, 2,891
# registers):
#
#   A_syn    synthesised cell area                          2623.2 um2
#   A_scan   DFFHQNx1 to SDFHx1, 0.0729 um2 a register       210.8 um2
#   growth   buffers, repair and clock tree: 15% of the scan netlist,
#            the middle of the 7..24% seen on ASAP7 blocks that met timing
#   A_tap    392 rows, two end taps and three taps (25 um apart) a row,
#            0.108 x 0.27 um each                             57.2 um2
#   A_macro  4 x 8.36 x 33.6 + 2 x 8.36 x 28.0              1591.7 um2
#
#   A_core = ((2623.2 + 210.8) x 1.15 + 57.2 + 1591.7) / 0.52 = 9439 um2
#
# The width is what the top pays five times (W = 5a + 3c + r) and the
# length of its activation spine, so the lane is made taller than its
# register-file columns (95.8 um) rather than wider: core 89.64 x 105.84 um
# (9487 um2, a forecast of 51.7%). A 0.54 um inset on each side (ten sites,
# two rows) keeps rails and straps off the block edge: outline 90.72 x
# 106.92 um. The width is a multiple of 0.432 um (8 sites, 9 M5 tracks) and
# the height an even number of rows (396), so a mirrored copy in the top
# keeps rails and tracks on their grids. The forecast printed below repeats
# the sum for the netlist at hand.

set block [ord::get_db_block]
set db    [ord::get_db]

proc microns { dbu } {
  return [ord::dbu_to_microns $dbu]
}

set core     [$block getCoreArea]
set core_lx  [microns [$core xMin]]
set core_ly  [microns [$core yMin]]
set core_ux  [microns [$core xMax]]
set core_uy  [microns [$core yMax]]

# ----------------------------------------------------------------------------
# Utilisation forecast
# ----------------------------------------------------------------------------
set target_utilisation  0.52
set layout_growth       0.15                          ;# see the outline notes
set tap_area            [expr { 0.108 * 0.27 }]
set tap_distance        25.0                          ;# the platform's tap pitch

set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { [regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> size suffix] } {
    set twin [$db findMaster SDFH${size}_$suffix]
    set scan_area [expr { $scan_area + [microns [$twin getWidth]] * [microns [$twin getHeight]] \
                                     - $area }]
  }
}
set rows       [llength [$block getRows]]
set core_area  [expr { ($core_ux - $core_lx) * ($core_uy - $core_ly) }]
set taps       [expr { $rows * (2 + int(($core_ux - $core_lx) / $tap_distance)) }]
set forecast   [expr { (($cell_area + $scan_area) * (1.0 + $layout_growth) \
                        + $taps * $tap_area + $macro_area) / $core_area }]
utl::info FLW 910 [format "Outline forecast: cells %.1f um2, scan %.1f um2, macros %.1f um2,\
  core %.1f um2, final utilisation %.1f%% (target %.0f%%)." $cell_area $scan_area $macro_area \
  $core_area [expr { 100.0 * $forecast }] [expr { 100.0 * $target_utilisation }]]

# ----------------------------------------------------------------------------
# Register files
# ----------------------------------------------------------------------------
# Two columns flush with the core's left and right edges, so no short row
# lies beside a macro. Each column holds one stream buffer at the bottom,
# beside the south pins and the matcher, and two accumulator banks above
# it, beside the adders. The pins of every register file are on its left
# edge: the left column is mirrored (MY) so that all pins face the logic in
# the middle. Sorted by name, the activation buffer and banks 0 and 1 go
# left, the gradient buffer and banks 2 and 3 right.
proc instances_of { master_name } {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found $inst
    }
  }
  return [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $found]
}

set banks   [instances_of fakeregfile_128x64]
set streams [instances_of fakeregfile_64x64]
if { [llength $banks] != 4 || [llength $streams] != 2 } {
  utl::error FLW 911 "Expected 4 accumulator banks and 2 stream buffers,\
    found [llength $banks] and [llength $streams]."
}
if { ![string match -nocase *act* [[lindex $streams 0] getName]] } {
  utl::warn FLW 912 "Left stream buffer [[lindex $streams 0] getName] is not named as the activation buffer."
}

set columns [list \
  [list MY left  [list [lindex $streams 0] [lindex $banks 0] [lindex $banks 1]]] \
  [list R0 right [list [lindex $streams 1] [lindex $banks 2] [lindex $banks 3]]]]

# Stacked macros start where their M4 pins fall on the M4 tracks.
set m4_tracks  [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_origin  [microns [lindex $m4_tracks 0]]
set m4_pitch   [expr { [microns [lindex $m4_tracks 1]] - $m4_origin }]

proc first_pin_center { master } {
  set lowest {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] != "SIGNAL" } {
      continue
    }
    set box [$mterm getBBox]
    set center [expr { ([microns [$box yMin]] + [microns [$box yMax]]) / 2 }]
    if { $lowest == {} || $center < $lowest } {
      set lowest $center
    }
  }
  return $lowest
}

set column_top 0.0
foreach column $columns {
  lassign $column orientation side stack
  set y $core_ly
  foreach inst $stack {
    set master [$inst getMaster]
    set width  [microns [$master getWidth]]
    set off_track [expr { fmod($y + [first_pin_center $master] - $m4_origin, $m4_pitch) }]
    if { $off_track > 0.0005 } {
      set y [expr { $y + $m4_pitch - $off_track }]
    }
    set y [expr { round($y * 1000) / 1000.0 }]
    set x [expr { $side == "left" ? $core_lx : $core_ux - $width }]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set y [expr { $y + [microns [$master getHeight]] }]
  }
  set column_top [expr { max($column_top, $y) }]
}
if { $column_top > $core_uy } {
  utl::error FLW 913 "Register-file columns reach [format %.2f $column_top] um, above the core."
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# The tap step cuts the rows within the halo of each macro (MACRO_ROWS_HALO).
# Beyond it, a soft blockage keeps global placement out of a band that
# leaves room for the 211 M4 pin escapes of each register file, which the
# placer would otherwise crowd with the registers that feed them. Repair and
# legalisation may still use the band. (The detailed placer takes a partial
# blockage as a hard one, which would strand the row-end taps inside it.)
set macro_halo   $::env(LANE_MACRO_HALO)
set escape_band  3.0                                  ;# about 60 M3 tracks

set column_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set left_edge    [expr { $core_lx + $column_width + $macro_halo }]
set right_edge   [expr { $core_ux - $column_width - $macro_halo }]
set band_top     [expr { $column_top + $macro_halo }]
create_blockage -region [list $left_edge $core_ly [expr { $left_edge + $escape_band }] $band_top] -soft
create_blockage -region [list [expr { $right_edge - $escape_band }] $core_ly $right_edge $band_top] -soft

# ----------------------------------------------------------------------------
# South-edge pins
# ----------------------------------------------------------------------------
# All signal pins on the south edge on M5, between the two register-file
# columns, in the order of the top's spine: the activation and gradient
# streams beside their buffers, the drain, configuration, status, scan,
# then clock and reset. Groups are one empty slot apart, and no pin lies
# under an M5 strap of the grid (pdn.tcl).
set pin_groups {
  { act_valid act_ready act_data }
  { grd_valid grd_ready grd_data }
  { ldr_valid ldr_ready ldr_data }
  { cfg_rows cfg_cols }
  { lane_busy }
  { scan_en test_mode scan_in scan_out }
  { clk rst_n }
}
set pin_layer      M5
set pin_width      0.024                              ;# M5 minimum width
set pin_depth      0.24                               ;# five M4 tracks deep
set strap_clear    0.1                                ;# pin track to strap edge

proc bit_index { name } {
  if { [regexp {\[([0-9]+)\]$} $name -> index] } {
    return $index
  }
  return 0
}

set pin_order {}
foreach group $pin_groups {
  if { [llength $pin_order] > 0 } {
    lappend pin_order ""
  }
  foreach bus $group {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if { $name == $bus || [string first "$bus\[" $name] == 0 } {
        lappend bits $name
      }
    }
    if { [llength $bits] == 0 } {
      utl::error FLW 914 "No port matches $bus."
    }
    foreach name [lsort -command { apply { { a b } { expr { [bit_index $a] - [bit_index $b] } } } } $bits] {
      lappend pin_order $name
    }
  }
}

# Free M5 tracks between the columns, off the straps
set m5         [[ord::get_db_tech] findLayer $pin_layer]
set m5_width   $::env(LANE_M5_STRAP_WIDTH)
set m5_spacing $::env(LANE_M5_STRAP_SPACING)
set m5_pitch   $::env(LANE_M5_STRAP_PITCH)
set m5_offset  $::env(LANE_M5_STRAP_OFFSET)
set pair_width [expr { 2 * $m5_width + $m5_spacing }]

set tracks {}
foreach track_dbu [[$block findTrackGrid $m5] getGridX] {
  set x [microns $track_dbu]
  if { $x < $left_edge || $x > $right_edge } {
    continue
  }
  set from_strap [expr { fmod($x - $core_lx - $m5_offset + $m5_pitch, $m5_pitch) }]
  if { $from_strap < $pair_width + $strap_clear || $from_strap > $m5_pitch - $strap_clear } {
    continue
  }
  lappend tracks $x
}

set stride [expr { [llength $tracks] / [llength $pin_order] }]
if { $stride < 2 } {
  utl::error FLW 915 "[llength $pin_order] pin slots do not fit on [llength $tracks] free M5 tracks."
}

set plan [open $::env(REPORTS_DIR)/2_pin_plan.txt w]
set slot 0
foreach name $pin_order {
  set x [lindex $tracks [expr { $slot * $stride }]]
  incr slot
  if { $name == "" } {
    continue
  }
  place_pin -pin_name $name -layer $pin_layer -location [list $x [expr { $pin_depth / 2 }]] \
    -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
  puts $plan [format "%-16s %8.3f" $name $x]
}
close $plan

# Every signal port must have been placed by the plan above
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in { POWER GROUND } } {
    continue
  }
  if { [llength [$bterm getBPins]] == 0 } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 916 "Ports left out of the pin plan: $unplaced"
}
utl::info FLW 917 "Placed [llength [lsearch -all -inline -not $pin_order {}]] pins on the south edge,\
  one slot every [format %.3f [expr { $stride * 0.048 }]] um."
