# =============================================================================
# bumps.tcl    Bump pads of the core and sensor rails, from the lattice rule
# =============================================================================
#
# Needs the floorplan in the database. Leaves wge_bump_pads, one entry
# {net x y} per 16 um pad on M9. With WGE_BUMP_FILE set, it also writes the
# pads and, once the grid exists, their footprints on the M9 straps as the
# power sources for the drop analysis.

# Run alone (make top-bumps), it reads the database named in WGE_BUMP_ODB
if {[info exists ::env(WGE_BUMP_ODB)]} {
  read_db $::env(WGE_BUMP_ODB)
}

set block         [ord::get_db_block]
set dbu           [$block getDbUnitsPerMicron]

# Lattice: each core rail has a bump every 50 um in both directions, VDD at
# (25 + 50i, 25 + 50j) and VSS at (50 + 50i, 50 + 50j)
set bump_pitch    50.0
set bump_pad      16.0
set lattice_step  25.0

# Outline as a list of corner points in um
set outline {}
set points [$block getDieAreaPolygon]
set points [$points getPoints]
for {set k 0} {$k < [$points size]} {incr k} {
  set point [$points get $k]
  lappend outline [expr {[$point x] / double($dbu)}] [expr {[$point y] / double($dbu)}]
}
set die_box   [$block getDieArea]
set die_width [expr {[$die_box xMax] / double($dbu)}]
set die_height [expr {[$die_box yMax] / double($dbu)}]

# A pad counts when its whole square lies inside the outline: each corner
# inside (or on an edge) and no outline corner strictly inside the square
proc point_inside {x y outline} {
  set inside 0
  set count [expr {[llength $outline] / 2}]
  for {set k 0} {$k < $count} {incr k} {
    set x1 [lindex $outline [expr {2 * $k}]]
    set y1 [lindex $outline [expr {2 * $k + 1}]]
    set next [expr {($k + 1) % $count}]
    set x2 [lindex $outline [expr {2 * $next}]]
    set y2 [lindex $outline [expr {2 * $next + 1}]]
    if {$x1 == $x2 && $x == $x1 && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
      return 1
    }
    if {$y1 == $y2 && $y == $y1 && $x >= min($x1, $x2) && $x <= max($x1, $x2)} {
      return 1
    }
    if {(($y1 > $y) != ($y2 > $y)) && ($x < $x1 + ($y - $y1) * ($x2 - $x1) / double($y2 - $y1))} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

proc pad_inside {x y half outline} {
  foreach {dx dy} {-1 -1 1 -1 1 1 -1 1} {
    if {![point_inside [expr {$x + $dx * $half}] [expr {$y + $dy * $half}] $outline]} {
      return 0
    }
  }
  foreach {vx vy} $outline {
    if {$vx > $x - $half && $vx < $x + $half && $vy > $y - $half && $vy < $y + $half} {
      return 0
    }
  }
  return 1
}

set half [expr {$bump_pad / 2.0}]
set wge_bump_pads {}
foreach {net first} [list VDD $lattice_step VSS $bump_pitch] {
  for {set x $first} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $first} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
      if {[pad_inside $x $y $half $outline]} {
        lappend wge_bump_pads [list $net $x $y]
      }
    }
  }
}

# Sensor rail: the two free points of the combined 25 um lattice (one
# coordinate an odd multiple of 25 um, the other a multiple of 50 um) nearest
# the sensor's centre whose pads lie inside the register channel. The channel
# is the gap between the third and fourth lanes of the top arm.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "wge_lane"} {
    lappend lanes [$inst getName]
  }
}
set lanes [lsort -dictionary $lanes]
set left_box   [[$block findInst [lindex $lanes 2]] getBBox]
set right_box  [[$block findInst [lindex $lanes 3]] getBBox]
set channel_x0 [expr {[$left_box xMax] / double($dbu)}]
set channel_x1 [expr {[$right_box xMin] / double($dbu)}]
set channel_y0 [expr {[$left_box yMin] / double($dbu)}]
set channel_y1 $die_height

set sensor_box {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "wge_sensor"} {
    set sensor_box [$inst getBBox]
  }
}
set sensor_cx [expr {([$sensor_box xMin] + [$sensor_box xMax]) / 2.0 / $dbu}]
set sensor_cy [expr {([$sensor_box yMin] + [$sensor_box yMax]) / 2.0 / $dbu}]

set candidates {}
for {set i 1} {$i * $lattice_step < $die_width} {incr i} {
  for {set j 1} {$j * $lattice_step < $die_height} {incr j} {
    if {($i % 2) == ($j % 2)} {
      continue
    }
    set x [expr {$i * $lattice_step}]
    set y [expr {$j * $lattice_step}]
    if {$x - $half < $channel_x0 || $x + $half > $channel_x1 || $y - $half < $channel_y0 || $y + $half > $channel_y1} {
      continue
    }
    lappend candidates [list [expr {hypot($x - $sensor_cx, $y - $sensor_cy)}] $x $y]
  }
}
set candidates [lsort -real -index 0 $candidates]
if {[llength $candidates] < 2} {
  utl::error FLW 950 "wge bumps: fewer than two free lattice points in the register channel"
}
foreach net {VDD_SNS VSS_SNS} candidate [lrange $candidates 0 1] {
  lappend wge_bump_pads [list $net [lindex $candidate 1] [lindex $candidate 2]]
}

# =============================================================================
# Files for the drop analysis
# =============================================================================

# Each pad feeds its net through the parts of the net's M9 straps under its
# square, taken as points 4 um apart along each strap.
set source_step 4.0
if {[info exists ::env(WGE_BUMP_FILE)]} {
  set m9 [[ord::get_db_tech] findLayer M9]
  set sources [dict create]
  set counts  [dict create]
  foreach pad $wge_bump_pads {
    lassign $pad net x y
    dict incr counts $net
    set net_object [$block findNet $net]
    if {$net_object == "NULL"} {
      continue
    }
    foreach swire [$net_object getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] != $m9} {
          continue
        }
        set sx [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
        set y0 [expr {max([$wire yMin] / double($dbu), $y - $half)}]
        set y1 [expr {min([$wire yMax] / double($dbu), $y + $half)}]
        if {$sx < $x - $half || $sx > $x + $half || $y0 > $y1} {
          continue
        }
        for {set sy [expr {$y0 + $source_step / 2.0}]} {$sy < $y1} {set sy [expr {$sy + $source_step}]} {
          dict lappend sources $net [format {["M9", %.3f, %.3f]} $sx $sy]
        }
      }
    }
  }

  set out [open $::env(WGE_BUMP_FILE) w]
  puts $out "# Bump pads (net, centre x, centre y in um; 16 um squares on M9)"
  foreach pad $wge_bump_pads {
    puts $out [format "%-8s %8.3f %8.3f" {*}$pad]
  }
  close $out

  set out [open [file rootname $::env(WGE_BUMP_FILE)].toml w]
  puts $out "# Feed points on the M9 straps under each bump pad, written by\n# flow/wge/bumps.tcl (make top-bumps) from the floorplan's grid"
  puts $out "\[power\]"
  dict for {net points} $sources {
    puts $out "sources.$net = \[[join $points {, }]\]"
  }
  close $out

  dict for {net count} $counts {
    set points 0
    if {[dict exists $sources $net]} {
      set points [llength [dict get $sources $net]]
    }
    utl::info FLW 951 "wge bumps: $net $count pads, $points feed points"
  }
}
