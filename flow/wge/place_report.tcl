# =============================================================================
# place_report.tcl    Floorplan, timing by clock and congestion after placement
# =============================================================================
#
# Run through the flow's 'run' target with one corner loaded (CORNERS):
# REPORT_ODB names the placed database, REPORT_SDC a mode's constraints.
# Writes REPORTS_DIR/<stem>.floorplan.txt and <stem>.longpaths.txt.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set stem  [file rootname $::env(REPORT_ODB)]
set report [open $::env(REPORTS_DIR)/$stem.floorplan.txt w]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# =============================================================================
# Outline, macros and pins
# =============================================================================

set die [$block getDieArea]
puts $report "Floorplan of $::env(DESIGN_NAME) in $::env(REPORT_ODB)"
set outline {}
set points [[$block getDieAreaPolygon] getPoints]
for {set k 0} {$k < [$points size] - 1} {incr k} {
  set point [$points get $k]
  lappend outline [format "(%.3f, %.3f)" [um [$point x]] [um [$point y]]]
}
puts $report "  outline        [join $outline { }]"
puts $report [format "  bounding box   %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]

set macro_area 0.0
set lanes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] != "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
  if {[$master getName] == "wge_lane"} {
    lappend lanes [$inst getName]
  }
  puts $report [format "  %-14s %-10s (%.3f, %.3f) - (%.3f, %.3f) %s" [$inst getName] [$master getName] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]]
}

# Pins by the part of the outline that they sit on
set pins [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set name [regsub {\[.*\]$} [$bterm getName] ""]
    dict lappend pins $name [list $x $y [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]]
  }
}
puts $report "  pins (bus: count, layer, x range, y range in um)"
dict for {name places} $pins {
  set xs {}
  set ys {}
  foreach place $places {
    lappend xs [lindex $place 0]
    lappend ys [lindex $place 1]
  }
  puts $report [format "    %-10s %4d  %s  x %8.3f .. %8.3f  y %8.3f .. %8.3f" $name [llength $places] \
    [lindex $places 0 2] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

# =============================================================================
# Utilisation of the top region
# =============================================================================

# The top region is the core less the lanes; the sensor counts as a macro
# in it. Taps count with the cells.
set core_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set core_area [expr {$core_area + [um [$box dx]] * [um [$box dy]]}]
}
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] == "BLOCK"} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr cell_count
}
puts $report [format "  top rows       %.1f um2 (the top region less keep-outs and row halos)" $core_area]
puts $report [format "  top cells      %d, %.1f um2, %.1f %% of the rows" $cell_count $cell_area \
  [expr {100.0 * $cell_area / $core_area}]]

# =============================================================================
# Where the top's units were placed
# =============================================================================

# Only registers keep their unit's name after flat synthesis; each unit is
# shown by the box and centre of its registers.
puts $report ""
puts $report [format "  %-20s %6s  %-28s %s" unit registers "centre (um)" "box (um)"]
set units [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(u_[a-z_0-9]+)\.} [$inst getName] -> unit]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend units $unit [list [um [$box xMin]] [um [$box yMin]]]
}
foreach unit [lsort -dictionary [dict keys $units]] {
  set xs {}
  set ys {}
  foreach place [dict get $units $unit] {
    lappend xs [lindex $place 0]
    lappend ys [lindex $place 1]
  }
  set count [llength $xs]
  puts $report [format "  %-20s %6d  (%7.1f, %7.1f)  (%5.0f, %5.0f) - (%5.0f, %5.0f)" $unit $count \
    [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# =============================================================================
# Setup by clock
# =============================================================================

puts $report ""
puts $report "Setup by clock, corner $::env(CORNERS), constraints [file tail $::env(REPORT_SDC)], placement parasitics"
set by_clock [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 1e30] {
  set clock [get_property $path_end endpoint_clock]
  set name  [expr {$clock == "NULL" || $clock == "" ? "unclocked" : [get_full_name $clock]}]
  set slack [get_property $path_end slack]
  if {![dict exists $by_clock $name]} {
    dict set by_clock $name [list $slack 0.0 0 0]
  }
  lassign [dict get $by_clock $name] worst total failing count
  set worst [expr {min($worst, $slack)}]
  incr count
  if {$slack < 0} {
    set total [expr {$total + $slack}]
    incr failing
  }
  dict set by_clock $name [list $worst $total $failing $count]
}
puts $report [format "  %-10s %10s %12s %9s %9s" clock "WNS ps" "TNS ps" failing endpoints]
dict for {name values} $by_clock {
  lassign $values worst total failing count
  puts $report [format "  %-10s %10.1f %12.1f %9d %9d" $name $worst $total $failing $count]
}

# =============================================================================
# Worst paths with their length across the floorplan
# =============================================================================

# Distance is the Manhattan span between launch and capture cells; depth
# counts the cells between them, buffers included.
set path_count 10
puts $report ""
puts $report [format "  %-3s %8s %5s %7s  %-44s %s" "" "slack" "depth" "um" "startpoint" "endpoint"]
set path_ends [find_timing_paths -path_delay max -group_path_count $path_count \
                 -endpoint_path_count 1 -sort_by_slack]
set path_ends [lrange [lsort -real -increasing -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $path_ends] 0 [expr {$path_count - 1}]]
set index 0
foreach path_end $path_ends {
  incr index
  set cells {}
  set xs {}
  set ys {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      set bterm [$block findBTerm [get_full_name $pin]]
      set box [[lindex [$bterm getBPins] 0] getBBox]
    } else {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[lsearch -exact $cells [$inst getName]] < 0} {
        lappend cells [$inst getName]
      }
      set box [$inst getBBox]
    }
    lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend ys [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set span [expr {abs([lindex $xs end] - [lindex $xs 0]) + abs([lindex $ys end] - [lindex $ys 0])}]
  set depth [expr {max(0, [llength $cells] - 2)}]
  puts $report [format "  %-3d %8.1f %5d %7.1f  %-44s %s" $index [get_property $path_end slack] $depth $span \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
  -fields {fanout cap slew input_pins} -format full_clock_expanded -digits 1 \
  > $::env(REPORTS_DIR)/$stem.longpaths.txt

# =============================================================================
# Congestion
# =============================================================================

# A global route on this session's copy only: its usage and overflow by
# layer, in the log, are the estimate; the database is not written back.
close $report
puts [exec cat $::env(REPORTS_DIR)/$stem.floorplan.txt]
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/$stem.congestion.rpt
