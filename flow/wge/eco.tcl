# =============================================================================
# eco.tcl    Hold and slew repair on the routed top, with extracted parasitics
# =============================================================================
# Run through the flow's 'run' target after the final report (make top-eco).
# With ECO_SIGNAL_REPAIR = 0 only the supply fix below is made.
# Reads ECO_INPUT_ODB (the routed, filled database of the final report) with
# its SDC and the extracted SPEF at both corners, repairs what the routed
# parasitics show and global-route parasitics hid:
#   - slew and capacitance (repair_design, with the flow's margins),
#   - hold, at ECO_HOLD_MARGIN (repair_timing -hold), which is smaller
#     than the flow's since the parasitics are now the extracted ones,
# legalises only the new and resized cells, routes the changed nets again
# and writes ECO_OUTPUT_ODB, from which the final report and the GDS are
# made again. Figures before and after go to REPORTS_DIR/6_eco_summary.txt.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_COMMON_DIR)/timing_summary.tcl
load_design $::env(ECO_INPUT_ODB) $::env(ECO_INPUT_SDC)
set block [ord::get_db_block]

set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Every net keeps its extracted parasitics; the nets that the repair
# changes are timed without wire (EST-0027) until the final report extracts
# them. (Placement estimates under the SPEF stop repair_design: EST-0104.)
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(ECO_INPUT_SPEF)
}

# With both corners in one session, the divided clocks (cnv_div at the
# conversion clock's gate, cnv_clk behind it) take the slow corner's latency
# up to the divider at the fast corner as well: the gate's enable and the
# sensor's EN and SEL registers then read 190 to 350 ps short of hold at FF
# here, where sign-off, one corner at a time, finds them met. Hold into
# those two clocks is left to sign-off and not repaired here.
set divided_clocks [get_clocks -quiet {cnv_div cnv_clk}]
if { [llength $divided_clocks] != 2 } {
  utl::error FLW 990 "wge eco: expected the clocks cnv_div and cnv_clk, found [llength $divided_clocks]"
}
set_false_path -hold -to $divided_clocks

set summary $::env(REPORTS_DIR)/6_eco_summary.txt
file delete $summary
write_timing_summary $summary "Before the ECO (routed, extracted parasitics)"
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/6_eco_electrical_before.txt

# -----------------------------------------------------------------------------
# Sensor rail vias
# -----------------------------------------------------------------------------
# A database whose sensor rail was drawn while the V6 cut size was read as 0
# (supply_shapes.tcl) has V6 arrays without cuts: they are drawn again over
# the overlap of the rail's M6 pads and M7 straps. Other databases have none.
source $::env(WGE_FLOW)/supply_shapes.tcl
set dbu [$block getDbUnitsPerMicron]
set rail_arrays 0
foreach name {VDD_SNS VSS_SNS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    set m6_boxes {}
    set m7_boxes {}
    set broken {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via != "NULL" && [$via hasParams] && [[$via getViaParams] getXCutSize] == 0} {
          lappend broken $box
        }
        continue
      }
      set corners [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      switch [[$box getTechLayer] getName] {
        M6 { lappend m6_boxes $corners }
        M7 { lappend m7_boxes $corners }
      }
    }
    if {[llength $broken] == 0} {
      continue
    }
    foreach box $broken {
      odb::dbSBox_destroy $box
    }
    foreach pad $m6_boxes {
      foreach strap $m7_boxes {
        incr rail_arrays [add_via_array $swire M6 M7 $pad $strap {0.34 0.08}]
      }
    }
  }
}
utl::info FLW 992 "wge eco: $rail_arrays sensor-rail V6 arrays drawn again"

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------
# ECO_SIGNAL_REPAIR = 0 leaves the signal nets as they are: the detailed
# router, run on the routed top after 27 new cells (top-route-4), stopped in
# its third pass with DRT-1231 (a drain-queue register's D pin that no
# longer had an access point, on a net the ECO had not touched).
set signal_repair [expr {[info exists ::env(ECO_SIGNAL_REPAIR)] ? $::env(ECO_SIGNAL_REPAIR) : 1}]
if {!$signal_repair} {
  utl::info FLW 993 "wge eco: signal repair off; the signal nets are left as routed"
  write_timing_summary $summary "After the ECO (signal nets unchanged)"
  orfs_write_db $::env(ECO_OUTPUT_ODB)
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT_SDC) [file rootname $::env(ECO_OUTPUT_ODB)].sdc
  exit
}

# Cells that exist now keep their place; only the new and resized ones move.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

repair_design_helper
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
# Every net on a new or resized cell loses its wires and is routed again.
set changed_nets [dict create]
set added 0
set resized 0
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
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 991 "wge eco: $added cells added, $resized resized, [dict size $changed_nets] nets routed again"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < 3 } {
  repair_antennas
  detailed_route {*}$route_args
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
