# ============================================================================
# lane_budgets.tcl    Slack of the lane's port groups, alone and flat
# ============================================================================
# sta -exit, functional mode, one corner a session, with the environment:
#   BUDGET_VIEW          lane: the lane alone on its hand-off SDC;
#                        flat: the top with its eight lanes, as flat_sta.tcl
#   BUDGET_CORNER        slow (SS) or fast (FF)
#   BUDGET_LANE_DIR      hand-off folder of the lane (netlist, SPEF, SDC)
#   BUDGET_TOP_NETLIST   flat: the top's final netlist
#   BUDGET_TOP_SPEF      flat: the top's parasitics at this corner
#   BUDGET_OUT           table to write
#   KIT_LIBERTY_DIR      folder for the kit's sequential views (kit_liberty.tcl)
# A lane group's slack alone is that of its paths from or to the lane's
# ports against the lane's budget; flat it is that of every path through
# the group's pins on any of the eight lanes.

source [file join [file dirname [info script]] .. check_lib.tcl]
source [file join [file dirname [info script]] kit_liberty.tcl]

set root   [file normalize [file join [file dirname [info script]] .. ..]]
set title  "lane_budgets"
set view   [required_env $title BUDGET_VIEW]
set corner [required_env $title BUDGET_CORNER]
set title  "lane_budgets $view/$corner"
set folder [required_env $title BUDGET_LANE_DIR]
set out    [required_env $title BUDGET_OUT]

set kit_corner [kit_corner_name $title $corner]
read_kit_liberty $title $corner

proc read_parasitics {path args} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $path] 1]
  read_spef {*}$args $path
  sta::set_path_divider /
}

set lane_spef [required_file $title [file join $folder wge_lane_$corner.spef]]
read_verilog [required_file $title [file join $folder wge_lane.v]]

# ============================================================================
# Design and constraints
# ============================================================================

switch $view {
  lane {
    link_design wge_lane
    read_sdc [required_file $title [file join $folder sdc wge_lane_func_$corner.sdc]]
    read_parasitics $lane_spef
    set prefixes {""}
  }
  flat {
    read_liberty [required_file $title [file join $root views wge_sensor_$corner.lib]]
    read_verilog [required_file $title [required_env $title BUDGET_TOP_NETLIST]]
    link_design wge
    set lanes [get_cells -filter "ref_name == wge_lane" *]
    if {[llength $lanes] != 8} {
      cannot_run $title "the top holds [llength $lanes] wge_lane instances, not 8"
    }
    read_parasitics [required_file $title [required_env $title BUDGET_TOP_SPEF]]
    foreach lane $lanes {
      read_parasitics $lane_spef -path [get_full_name $lane]
    }
    set ::clock_tree_built 1
    read_sdc [file join $root sdc wge_func.sdc]

    # As in flat_sta.tcl: the lane's typical-only register files
    set regfile_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
    set_timing_derate -cell_delay -early 0.90 $regfile_cells
    set_timing_derate -cell_delay -late  1.10 $regfile_cells
    set prefixes [lmap lane $lanes {string cat [get_full_name $lane] /}]
  }
  default { cannot_run $title "unknown view $view (lane or flat)" }
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ============================================================================
# Port groups
# ============================================================================

set groups {
  rst_n       in  {rst_n}
  activation  in  {act_valid act_data[*]}
  gradient    in  {grd_valid grd_data[*]}
  drain_ready in  {ldr_ready}
  shape       in  {cfg_rows[*] cfg_cols[*]}
  act_ready   out {act_ready}
  grd_ready   out {grd_ready}
  drain       out {ldr_valid ldr_data[*]}
  lane_busy   out {lane_busy}
}

proc worst {side args} {
  set slack ""
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set value [get_property $path_end slack]
    set slack [expr {$slack eq "" ? $value : min($slack, $value)}]
  }
  return $slack
}

set table [open $out w]
puts $table [format "# %s, functional mode, %s: worst slack in ps" \
  [expr {$view eq "lane" ? "lane alone on its hand-off SDC" : "flat, top with eight lanes"}] $kit_corner]
puts $table [format "%-12s %-4s %-26s %10s %10s" group dir ports setup hold]
foreach {group direction names} $groups {
  set objects {}
  foreach prefix $prefixes {
    foreach name $names {
      if {$view eq "lane"} {
        lappend objects {*}[get_ports $name]
      } else {
        lappend objects {*}[get_pins $prefix$name]
      }
    }
  }
  if {$objects == {}} {
    judge $group 0 "no pins for $names"
    continue
  }
  if {$view eq "flat"} {
    set selection [list -through $objects]
  } elseif {$direction eq "in"} {
    set selection [list -from $objects]
  } else {
    set selection [list -to $objects]
  }
  set setup [worst max {*}$selection]
  set hold  [worst min {*}$selection]
  if {$setup eq "" || $hold eq ""} {
    judge $group 0 "no timed path through $names"
    continue
  }
  puts $table [format "%-12s %-4s %-26s %10.1f %10.1f" $group $direction [join $names " "] $setup $hold]
  judge $group 1 [format "%s setup %.1f ps, hold %.1f ps (%d pins)" $kit_corner $setup $hold [llength $objects]]
}
close $table
finish $title
