# ============================================================================
# check_floorplan.tcl    Floorplan, pin, layer and scan targets of a level
# ============================================================================
# openroad -exit with the environment:
#   CHECK_LEVEL   wge_lane or wge
#   CHECK_ODB     the level's placed database
#   CHECK_CONFIG  the level's flow configuration (config.mk)
#   CHECK_STAGE   prestitch while the level's chains are not yet stitched
# The targets are those of the Briarwood-WGE design specification, section 6.

source [file join [file dirname [info script]] check_lib.tcl]

set title  "check_floorplan"
set level  [required_env $title CHECK_LEVEL]
set config [required_file $title [required_env $title CHECK_CONFIG]]
set stage  [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
set title  "check_floorplan $level"
if {$level ni {wge_lane wge}} {
  cannot_run $title "unknown level $level"
}
read_db [required_file $title [required_env $title CHECK_ODB]]

set block [ord::get_db_block]
judge design [expr {[$block getName] == $level}] "database holds [$block getName]"

lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set tolerance 0.002                                   ;# two database units

# Signal ports with their pin boxes and layers
proc signal_pins {block} {
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list {*}[box_um $box] [[$box getTechLayer] getName]]
      }
    }
    lappend pins [list [$bterm getName] $boxes]
  }
  return $pins
}

# A flow setting as make reads it from the configuration
proc flow_setting {config name} {
  set rule "print_setting:\n\t@echo \$($name)\n"
  return [string trim [exec make --no-print-directory -s -f $config -f - \
                         DESIGN_CONFIG=$config print_setting << $rule]]
}

# ============================================================================
# Lane
# ============================================================================

if {$level == "wge_lane"} {

  # South-edge pins on M4 or M5
  set pin_layers {M4 M5}
  set pins       [signal_pins $block]
  set offenders  {}
  foreach pin $pins {
    lassign $pin name boxes
    if {[llength $boxes] == 0} {
      lappend offenders "$name (unplaced)"
    }
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 layer
      if {$layer ni $pin_layers || abs($y0 - $die_y0) > $tolerance} {
        lappend offenders [format "%s (%s at %.3f, %.3f)" $name $layer $x0 $y0]
      }
    }
  }
  judge pins_south [expr {[llength $offenders] == 0}] \
    "[llength $pins] signal pins, [llength $offenders] off the south edge or off M4/M5 [lrange $offenders 0 4]"

  # Register files: pins on the master's left edge, turned towards the core's centre
  lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
  set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
  set regfiles 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match fakeregfile* [$master getName]]} {
      continue
    }
    incr regfiles
    set left_edge 1
    set pin_xs {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] != "SIGNAL"} {
        continue
      }
      if {[[$mterm getBBox] xMin] != 0} {
        set left_edge 0
      }
      set box [[$inst findITerm [$mterm getName]] getBBox]
      lappend pin_xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set pin_x   [expr {[tcl::mathop::+ {*}$pin_xs] / [llength $pin_xs]}]
    set pin_side [expr {abs($pin_x - $x0) < abs($pin_x - $x1) ? "left" : "right"}]
    set inner   [expr {abs($centre_x - $x0) < abs($centre_x - $x1) ? "left" : "right"}]
    judge regfile_pins [expr {$left_edge && $pin_side == $inner}] \
      "[$inst getName] [$master getName] [$inst getOrient]: pins on its $pin_side edge,\
       the core's centre to its $inner[expr {$left_edge ? "" : "; master pins not all on its left edge"}]"
  }
  judge regfiles [expr {$regfiles == 6}] "$regfiles register files (4 banks and 2 stream buffers)"

  # Utilisation: cells, taps and macros over the core, fillers left out
  set utilisation_limit 52.0                          ;# the specification's, at the final layout
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] != "CORE_SPACER"} {
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set core_area   [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  set utilisation [expr {100.0 * $cell_area / $core_area}]
  judge utilisation [expr {$utilisation <= $utilisation_limit}] \
    [format "%.1f%% of the %.1f um2 core (at most %.0f%%; measured on this database,\
     the limit is for the final layout)" $utilisation $core_area $utilisation_limit]

  set top_layer  M6
  set chains     4
  set scan_ports 4
}

# ============================================================================
# Top
# ============================================================================

if {$level == "wge"} {
  set width  [expr {$die_x1 - $die_x0}]
  set height [expr {$die_y1 - $die_y0}]
  set notch  [list $die_x0 $die_y0 [expr {$die_x0 + $width / 3.0}] [expr {$die_y0 + $height / 2.0}]]
  lassign $notch notch_x0 notch_y0 notch_x1 notch_y1

  # L outline: the die polygon is the box less the lower-left notch
  set expected [list \
    [list $notch_x1 $die_y0] [list $die_x1 $die_y0] [list $die_x1 $die_y1] \
    [list $die_x0 $die_y1] [list $die_x0 $notch_y1] [list $notch_x1 $notch_y1]]
  set corners {}
  set points [[$block getDieAreaPolygon] getPoints]
  for {set k 0} {$k < [$points size]} {incr k} {
    set point [$points get $k]
    lappend corners [list [um [$point x]] [um [$point y]]]
  }
  set corners [lsort -unique $corners]
  set missing {}
  foreach point $expected {
    set found 0
    foreach corner $corners {
      if {abs([lindex $corner 0] - [lindex $point 0]) <= $tolerance &&
          abs([lindex $corner 1] - [lindex $point 1]) <= $tolerance} {
        set found 1
      }
    }
    if {!$found} {
      lappend missing $point
    }
  }
  judge outline [expr {[llength $corners] == 6 && [llength $missing] == 0}] \
    [format "%d corners, W %.3f x H %.3f um, notch %.3f x %.3f um%s" [llength $corners] $width $height \
      [expr {$notch_x1 - $notch_x0}] [expr {$notch_y1 - $notch_y0}] \
      [expr {[llength $missing] ? ", missing corners $missing" : ""}]]

  # Nothing placed in the notch; cells that are not placed yet are left out
  set unplaced 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  if {$unplaced > 0} {
    note placement "$unplaced instances not placed yet are left out of the notch and halo checks"
  }
  set intruders {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [box_um [$inst getBBox]] $notch]} {
      lappend intruders [$inst getName]
    }
  }
  judge notch_cells [expr {[llength $intruders] == 0}] "[llength $intruders] instances in the notch [lrange $intruders 0 4]"

  set pins [signal_pins $block]
  set intruders {}
  foreach pin $pins {
    foreach box [lindex $pin 1] {
      if {[overlaps [lrange $box 0 3] $notch]} {
        lappend intruders [lindex $pin 0]
      }
    }
  }
  judge notch_pins [expr {[llength $intruders] == 0}] "[llength $intruders] pins in the notch [lrange $intruders 0 4]"

  # Lanes: R0 above the notch's top edge, MX below it
  set lanes 0
  set wrong {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] != "wge_lane"} {
      continue
    }
    incr lanes
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$y0 >= $notch_y1 - $tolerance} {
      set arm "the top"
      set orient R0
    } elseif {$y1 <= $notch_y1 + $tolerance} {
      set arm "the bottom"
      set orient MX
    } else {
      set arm "neither"
      set orient "none"
    }
    if {[$inst getOrient] != $orient} {
      lappend wrong "[$inst getName] [$inst getOrient] in $arm arm"
    }
  }
  judge lanes [expr {$lanes == 8 && [llength $wrong] == 0}] \
    "$lanes lanes, [llength $wrong] in the wrong orientation for their arm [lrange $wrong 0 4]"

  # Plain channels
  set channel_limit 12.0                              ;# the specification's
  set channels [lane_channels $block]
  set register_channel {}
  set plain 0
  foreach channel $channels {
    lassign $channel kind name channel_width x0 x1
    if {$kind == "plain"} {
      incr plain
      judge channel [expr {$channel_width <= $channel_limit}] \
        [format "%s %.3f um (at most %.0f)" $name $channel_width $channel_limit]
    } elseif {$kind == "register"} {
      set register_channel [list $x0 $x1]
    }
  }
  judge channels [expr {$plain == 5 && [llength $register_channel] == 2}] \
    "$plain plain channels (5 expected) and [expr {[llength $register_channel] / 2}] register channel"

  # Sensor: 4 um halo free of cells, M1..M5 covered by obstructions
  set sensor_halo  4.0                                ;# the specification's
  set pin_access   0.5                                ;# edge strip left open for the macro's pins
  set signal_layers {M1 M2 M3 M4 M5}
  set sensors {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == "wge_sensor"} {
      lappend sensors $inst
    }
  }
  judge sensor [expr {[llength $sensors] == 1}] "[llength $sensors] wge_sensor instance"
  foreach sensor $sensors {
    lassign [box_um [$sensor getBBox]] x0 y0 x1 y1
    set keep_out [list [expr {$x0 - $sensor_halo}] [expr {$y0 - $sensor_halo}] \
                       [expr {$x1 + $sensor_halo}] [expr {$y1 + $sensor_halo}]]
    set intruders {}
    foreach inst [$block getInsts] {
      if {[$inst isPlaced] && ![[$inst getMaster] isBlock] && [overlaps [box_um [$inst getBBox]] $keep_out]} {
        lappend intruders [$inst getName]
      }
    }
    judge sensor_halo [expr {[llength $intruders] == 0}] \
      "[llength $intruders] cells within $sensor_halo um of [$sensor getName] [lrange $intruders 0 4]"

    set inner [list [expr {$x0 + $pin_access}] [expr {$y0 + $pin_access}] \
                    [expr {$x1 - $pin_access}] [expr {$y1 - $pin_access}]]
    set open {}
    foreach layer $signal_layers {
      set boxes {}
      foreach obstruction [[$sensor getMaster] getObstructions] {
        if {[[$obstruction getTechLayer] getName] == $layer} {
          lappend boxes [placed_box $sensor [box_um $obstruction]]
        }
      }
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] == $layer} {
          lappend boxes [box_um $box]
        }
      }
      if {![covers $boxes $inner]} {
        lappend open $layer
      }
    }
    judge sensor_routing [expr {[llength $open] == 0}] \
      "obstructions over [$sensor getName] on $signal_layers, open on: [expr {[llength $open] ? $open : "none"}]"
  }

  # Port edges: each pin touches the edge and lies within its stretch
  proc on_edge {pins pattern axis edge from to} {
    set tolerance $::tolerance
    set count 0
    set offenders {}
    foreach pin $pins {
      lassign $pin name boxes
      if {![regexp $pattern $name]} {
        continue
      }
      incr count
      if {[llength $boxes] == 0} {
        lappend offenders "$name (unplaced)"
      }
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$axis == "x"} {
          lassign [list $x0 $x1 $y0 $y1] low high along_low along_high
        } else {
          lassign [list $y0 $y1 $x0 $x1] low high along_low along_high
        }
        set touches [expr {abs($low - $edge) <= $tolerance || abs($high - $edge) <= $tolerance}]
        set within  [expr {$along_low >= $from - $tolerance && $along_high <= $to + $tolerance}]
        if {!$touches || !$within} {
          lappend offenders [format "%s (%.3f, %.3f)" $name $x0 $y0]
        }
      }
    }
    return [list $count $offenders]
  }

  lassign [on_edge $pins {^opd_} x $notch_x1 $die_y0 $notch_y1] count offenders
  judge pins_operand [expr {$count > 0 && [llength $offenders] == 0}] \
    "$count opd_* pins, [llength $offenders] off the notch's right edge [lrange $offenders 0 4]"

  lassign [on_edge $pins {^drn_} y $notch_y1 $die_x0 $notch_x1] count offenders
  judge pins_drain [expr {$count > 0 && [llength $offenders] == 0}] \
    "$count drn_* pins, [llength $offenders] off the notch's top edge [lrange $offenders 0 4]"

  lassign [concat $register_channel {0 0}] channel_x0 channel_x1
  lassign [on_edge $pins {^(rp_|thr_req$)} y $die_y1 $channel_x0 $channel_x1] count offenders
  judge pins_register [expr {$count > 0 && [llength $offenders] == 0}] \
    [format "%d rp_* and thr_req pins, %d off the top edge at the register channel (x %.3f .. %.3f) %s" \
      $count [llength $offenders] $channel_x0 $channel_x1 [lrange $offenders 0 4]]

  set top_layer  M7
  set chains     8
  set scan_ports 8
}

# ============================================================================
# Both levels: routing layers and scan chains
# ============================================================================

set max_layer [flow_setting $config MAX_ROUTING_LAYER]
judge routing_layer [expr {$max_layer == $top_layer}] "MAX_ROUTING_LAYER $max_layer in $config (expected $top_layer)"

set chained 0
set problems {}
set on_chain [dict create]
for {set index 0} {$index < $scan_ports} {incr index} {
  lassign [trace_chain $block "scan_in\[$index\]"] status registers inversions end stages
  if {$status == "ok" && $end == "scan_out\[$index\]"} {
    incr chained
    set segments [llength [lsearch -all $stages "*/scan_in*"]]
    foreach name $stages {
      dict set on_chain $name 1
    }
    set through [expr {$segments > 0 ? ", through $segments chains of the lanes" : ""}]
    note chain "scan_in\[$index\] to $end: $registers registers of this level$through, $inversions inversions"
  } else {
    lappend problems "scan_in\[$index\]: [expr {$status == "ok" ? "ends at $end" : $status}]"
  }
}
set registers [scan_registers $block]
set loose 0
foreach inst $registers {
  if {![dict exists $on_chain [$inst getName]]} {
    incr loose
  }
}
if {$loose > 0 && $stage == "prestitch"} {
  note scan_chains "not stitched: $loose of [llength $registers] scan registers on no chain;\
    pre-stitch stage, chains not judged"
} else {
  judge scan_chains [expr {$chained == $chains && $loose == 0 && [llength $problems] == 0}] \
    "$chained of $chains chains from scan_in\[k\] to scan_out\[k\];\
     [expr {$loose > 0 ? "not stitched: " : ""}]$loose of [llength $registers] scan registers on no chain\
     [lrange $problems 0 3]"
}

finish $title
