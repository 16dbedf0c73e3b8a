# =============================================================================
# eco.tcl    Timing repair on a routed block, with extracted parasitics
# =============================================================================
# Run through the flow's 'run' target after the final report (make top-eco,
# make lane-eco). ECO_SUPPLY_TCL, ECO_CLOCK_TCL and ECO_PRE_REPAIR_TCL add a
# level's own edits.
# With ECO_SIGNAL_REPAIR = 0 only the level's supply fix is made.
# Reads ECO_INPUT_ODB (the routed, filled database of the final report) with
# its SDC and the extracted SPEF at both corners, repairs what the routed
# parasitics show and global-route parasitics hid:
#   - slew and capacitance (repair_design, with the flow's margins),
#   - setup, at ECO_SETUP_MARGIN (repair_timing -setup),
#   - hold, at ECO_HOLD_MARGIN (repair_timing -hold), which is smaller
#     than the flow's since the parasitics are now the extracted ones,
# legalises only the new and resized cells, routes the changed nets again
# and writes ECO_OUTPUT_ODB, from which the final report and the GDS are
# made again. Figures before and after go to REPORTS_DIR/6_eco_summary.txt.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_COMMON_DIR)/timing_summary.tcl
load_design $::env(ECO_INPUT_ODB) $::env(ECO_INPUT_SDC)
set block [ord::get_db_block]
# The flow's own scripts each bar these cells; without it the first ECO of
# top-route-5 buffered 26 slew pins with HB1xp67, which left a 100 um net
# at a 0.41 ns slew.
set_dont_use $::env(DONT_USE_CELLS)

set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Every net keeps its extracted parasitics; the nets that the repair
# changes are timed without wire (EST-0027) until the final report extracts
# them. (Placement estimates under the SPEF stop repair_design: EST-0104.)
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(ECO_INPUT_SPEF)
}

set summary $::env(REPORTS_DIR)/6_eco_summary.txt
file delete $summary
write_timing_summary $summary "Before the ECO (routed, extracted parasitics)"
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/6_eco_electrical_before.txt

# Level's own supply fixes
if { [info exists ::env(ECO_SUPPLY_TCL)] && $::env(ECO_SUPPLY_TCL) != "" } {
  source $::env(ECO_SUPPLY_TCL)
}

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------
# ECO_SIGNAL_REPAIR = 0 leaves the signal nets as they are.
set signal_repair [expr {[info exists ::env(ECO_SIGNAL_REPAIR)] ? $::env(ECO_SIGNAL_REPAIR) : 1}]
if {!$signal_repair} {
  utl::info FLW 993 "eco: signal repair off; the signal nets are left as routed"
  write_timing_summary $summary "After the ECO (signal nets unchanged)"
  orfs_write_db $::env(ECO_OUTPUT_ODB)
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT_SDC) [file rootname $::env(ECO_OUTPUT_ODB)].sdc
  exit
}

# Level's own clock tree edits. They change cells only for cells of the
# same footprint and pins, so those keep their place and wires.
if { [info exists ::env(ECO_CLOCK_TCL)] && $::env(ECO_CLOCK_TCL) != "" } {
  source $::env(ECO_CLOCK_TCL)
}

# Cells that exist now keep their place; only the new and resized ones move.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Level's own edits ahead of the repair
if { [info exists ::env(ECO_PRE_REPAIR_TCL)] && $::env(ECO_PRE_REPAIR_TCL) != "" } {
  source $::env(ECO_PRE_REPAIR_TCL)
}

repair_design_helper
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 10 -verbose

# -----------------------------------------------------------------------------
# Legalisation of the new and resized cells only
# -----------------------------------------------------------------------------
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [dict exists $before $name] && [dict get $before $name] == $master } {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend moved $inst
    }
  }
}
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
check_placement

# -----------------------------------------------------------------------------
# Routing of the changed nets
# -----------------------------------------------------------------------------
# Every net on a new or resized cell loses its wires and is routed again,
# and so does every signal net of the cells beside it in its own row and
# the rows above and below. A new cell changes its neighbours' pin access:
# on the routed top (top-route-4) the router stopped with DRT-1231 at a
# register's D pin beside a new hold buffer, whose net it had kept.

# Signal nets of a cell, clock nets too unless 'without_clocks'
proc cell_nets {inst {without_clocks 0}} {
  set skipped {POWER GROUND}
  if { $without_clocks } {
    lappend skipped CLOCK
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] && [$net getSigType] ni $skipped } {
      lappend nets $net
    }
  }
  return $nets
}

proc unroute_nets {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Cells by row, for their neighbours
set ::rows [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isCoreAutoPlaceable] } {
    set box [$inst getBBox]
    dict lappend ::rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Cells within reach (um) of a cell, in its own row and the rows above and
# below
proc neighbours {inst reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set x0  [expr {[$box xMin] - round($reach * $dbu)}]
  set x1  [expr {[$box xMax] + round($reach * $dbu)}]
  set found {}
  foreach y [list [expr {[$box yMin] - $::row_height}] [$box yMin] [expr {[$box yMin] + $::row_height}]] {
    if { ![dict exists $::rows $y] } {
      continue
    }
    foreach entry [dict get $::rows $y] {
      lassign $entry left right other
      if { $right >= $x0 && $left <= $x1 && $other != $inst } {
        lappend found $other
      }
    }
  }
  return $found
}

set changed_nets [dict create]
set added 0
set resized 0
set neighbour_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [dict exists $before $name] && [dict get $before $name] == $master } {
    continue
  }
  if { [dict exists $before $name] } {
    incr resized
  } else {
    incr added
  }
  foreach net [cell_nets $inst] {
    dict set changed_nets [$net getName] $net
  }
  foreach other [neighbours $inst 1.0] {
    incr neighbour_count
    foreach net [cell_nets $other 1] {
      dict set changed_nets [$net getName] $net
    }
  }
}
# ECO_FULL_REROUTE = 1: every signal net loses its wires (the guides stay),
# as after a second DRT-1231 below, without the two routing attempts first
if { [info exists ::env(ECO_FULL_REROUTE)] && $::env(ECO_FULL_REROUTE) } {
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK} } {
      dict set changed_nets [$net getName] $net
    }
  }
}
set unrouted [unroute_nets [dict values $changed_nets]]
utl::info FLW 991 "eco: $added cells added, $resized resized, $neighbour_count neighbours, $unrouted nets routed again"
global_route -end_incremental


# Clock nets keep the tree's double spacing on the trunk layers only. Where
# a clock wire drops to a gate or a buffer beside the M1 and M2 rails it was
# routed at the default spacing, so, read back under a rule with double
# spacing there, it gives markers on nets that the router was not given and
# cannot clear (about 1,100 on top-route-5, 431 on lane-route-4). The top's
# tree has this rule from the start (cts_repair.tcl).
source $::env(FLOW_COMMON_DIR)/clock_rules.tcl
clock_rules_on_trunk $::env(CLOCK_ACCESS_LAYERS)

# Should the router still stop on a pin without access point (DRT-1231),
# the named pin's cell and the cells within 2 um of it lose their wires and
# routing starts again; should it stop a second time, every signal net
# loses its wires, the guides stay, and routing starts once more.
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1]
proc route_eco {route_args} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set log [utl::teeStringEnd]
    if { !$failed } {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if { $message != "DRT-1231" || [llength $pins] == 0 || $attempt == 3 } {
      error $message
    }
    set nets {}
    if { $attempt == 1 } {
      foreach {line pin} $pins {
        set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$block findInst $inst_name]
        if { $inst == "NULL" } {
          set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if { $inst == "NULL" } {
          error "eco: DRT-1231 names $pin, which is not in the database"
        }
        lappend nets {*}[cell_nets $inst]
        foreach other [neighbours $inst 2.0] {
          lappend nets {*}[cell_nets $other 1]
        }
      }
    } else {
      foreach net [$block getNets] {
        if { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK} } {
          lappend nets $net
        }
      }
    }
    utl::warn FLW 994 "eco: routing attempt $attempt stopped at [expr {[llength $pins] / 2}] pins without access; [unroute_nets $nets] nets lose their wires"
  }
}
route_eco $route_args
set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < 3 } {
  repair_antennas
  route_eco $route_args
  incr antenna_rounds
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------
# Slack after the ECO on the new wires' estimated parasitics; the final
# report extracts the database again.
estimate_parasitics -global_routing
write_timing_summary $summary "After the ECO (changed nets estimated from global routing)"
orfs_write_db $::env(ECO_OUTPUT_ODB)
file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT_SDC) [file rootname $::env(ECO_OUTPUT_ODB)].sdc
