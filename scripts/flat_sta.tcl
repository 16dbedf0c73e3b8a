# ============================================================================
# flat_sta.tcl    Flat timing of the top with its eight lanes
# ============================================================================
# sta -exit, one mode and one corner a session, with the environment:
#   FLAT_MODE          func or shift (sdc/wge_MODE.sdc)
#   FLAT_CORNER        slow (SS, maximum RC), typical (TT) or fast (FF,
#                      minimum RC)
#   FLAT_TOP_NETLIST   the top's final netlist
#   FLAT_LANE_NETLIST  the lane's final netlist (module wge_lane)
#   FLAT_TOP_SPEF      the top's parasitics at this corner
#   FLAT_LANE_SPEF     the lane's parasitics at this corner, read for every lane
#   FLAT_PARASITICS    none, for a run on placed netlists without SPEF; its
#                      figures are marked and are no sign-off figures
#   FLAT_REPORT_DIR    folder for the path reports
# Setup is judged at the slow corner, hold at the slow and fast corners, as
# the requirements ask. The functional session also writes the clk arrivals
# that the engine's timing model carries (clk_arrivals.CORNER.txt).

source [file join [file dirname [info script]] check_lib.tcl]

set root      [file normalize [file join [file dirname [info script]] ..]]
set title     "flat_sta"
set mode      [required_env $title FLAT_MODE]
set corner    [required_env $title FLAT_CORNER]
set title     "flat_sta $mode/$corner"
set no_spef   [expr {[info exists ::env(FLAT_PARASITICS)] && $::env(FLAT_PARASITICS) == "none"}]
set reports   [required_env $title FLAT_REPORT_DIR]
set sdc       [required_file $title [file join $root sdc wge_$mode.sdc]]
set top_netlist  [required_file $title [required_env $title FLAT_TOP_NETLIST]]
set lane_netlist [required_file $title [required_env $title FLAT_LANE_NETLIST]]
if {!$no_spef} {
  set top_spef  [required_file $title [required_env $title FLAT_TOP_SPEF]]
  set lane_spef [required_file $title [required_env $title FLAT_LANE_SPEF]]
}
file mkdir $reports
if {$mode == "func"} {
  file delete [file join $reports clk_arrivals.$corner.txt]
}

# ============================================================================
# Libraries of the corner
# ============================================================================

switch $corner {
  slow    { set kit_corner SS; set view slow }
  typical { set kit_corner TT; set view typical }
  fast    { set kit_corner FF; set view fast }
  default { cannot_run $title "unknown corner $corner (slow, typical or fast)" }
}

# The kit's views, with the clock gates' sequential views copied without
# the condition that drops their clock arc under a constant SE (shift mode);
# the register files have a typical view only, which stands in every corner
source [file join [file dirname [info script]] handoff kit_liberty.tcl]
read_kit_liberty $title $corner
read_liberty [required_file $title [file join $root views wge_sensor_$view.lib]]

# ============================================================================
# Netlists and parasitics
# ============================================================================

read_verilog $lane_netlist
read_verilog $top_netlist
link_design wge
set lanes [get_cells -filter "ref_name == wge_lane" *]
if {[llength $lanes] != 8} {
  cannot_run $title "the top holds [llength $lanes] wge_lane instances, not 8"
}

# A flat layout's SPEF may name its divider '|', since its net names hold '/'
proc read_parasitics {path args} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $path] 1]
  read_spef {*}$args $path
  sta::set_path_divider /
}

if {$no_spef} {
  note parasitics "none: placed netlists with ideal clocks; no sign-off figure"
} else {
  read_parasitics $top_spef
  foreach lane $lanes {
    read_parasitics $lane_spef -path [get_full_name $lane]
  }
  # A driver whose net reaches no load has no wire to annotate: the clock
  # tree's dummy loads (clkload*, outputs left open) and the input ports
  # that nothing reads. Every other driver without parasitics fails.
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set unannotated 0
  set partial     0
  set loadless    0
  set missing     {}
  if {![regexp {Found (\d+) unannotated drivers} $text -> listed]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    cannot_run $title "report_parasitic_annotation printed no driver counts"
  }
  set in_list 0
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line]} {
      set in_list 1
      continue
    }
    if {[regexp {^Found} $line]} {
      set in_list 0
      continue
    }
    set name [string trim $line]
    if {!$in_list || $name == ""} {
      continue
    }
    set object [get_pins -quiet $name]
    if {$object != ""} {
      set net [get_nets -quiet -of_objects $object]
    } elseif {[get_ports -quiet $name] != ""} {
      set net [get_nets -quiet $name]
    } else {
      cannot_run $title "unannotated driver $name is neither a pin nor a port"
    }
    set loads 0
    if {$net != ""} {
      incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads == 0} {
      incr loadless
    } else {
      incr unannotated
      if {[llength $missing] < 5} {
        lappend missing $name
      }
    }
  }
  if {$unannotated + $loadless != $listed} {
    cannot_run $title "read $unannotated + $loadless unannotated drivers of the $listed listed"
  }
  judge parasitics [expr {$unannotated == 0 && $partial == 0}] \
    "[file tail $top_spef] for the top, [file tail $lane_spef] for each lane:\
     $unannotated drivers without and $partial with partial parasitics\
     [expr {$unannotated > 0 ? "(first: [join $missing {, }])" : ""}]"
  note parasitics "$loadless drivers reach no load and have no wire (clock tree dummy loads, unread inputs)"

  # The trees are built: clocks propagate and port budgets count from the
  # mean arrival at the registers of both levels
  set ::clock_tree_built 1
}

# ============================================================================
# Constraints
# ============================================================================

read_sdc $sdc

# The lane's constraints derate its typical-only register files by 10%,
# which the top's constraints, written for the lane's abstract, leave out.
set regfile_early 0.90
set regfile_late  1.10
set regfile_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early $regfile_early $regfile_cells
set_timing_derate -cell_delay -late  $regfile_late  $regfile_cells

# ============================================================================
# Slack
# ============================================================================

set lane_pins [get_pins -of_objects $lanes]
foreach {check side} {setup max hold min} {
  set worst     [worst_slack -$side]
  set total     [total_negative_slack -$side]
  set failing   [sta::endpoint_violation_count $side]
  set across    "none"
  foreach path_end [find_timing_paths -path_delay $side -through $lane_pins -group_path_count 1] {
    set slack  [get_property $path_end slack]
    set across [expr {$across == "none" ? $slack : min($across, $slack)}]
  }
  set across    [expr {$across == "none" ? $across : [format "%.1f" $across]}]
  set text      [format "worst %.1f ps, TNS %.1f ps, %d failing endpoints; worst through a lane pin %s ps" \
                   $worst $total $failing $across]
  if {$check == "setup" && $corner != "slow"} {
    note $check "$mode/$corner $text (setup is closed at the slow corner)"
  } elseif {$check == "hold" && $corner == "typical"} {
    note $check "$mode/$corner $text (hold is closed at the slow and fast corners)"
  } else {
    judge $check [expr {$worst >= 0.0}] "$mode/$corner $text"
  }
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 1 > [file join $reports ${mode}_${corner}_$check.txt]
  report_checks -path_delay $side -through $lane_pins -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 1 > [file join $reports ${mode}_${corner}_${check}_lanes.txt]
}

# ============================================================================
# Insertion delay and skew of clk across the levels
# ============================================================================
# Register clock pins of the top, of the lanes, and the lanes' register-file
# clock pins, from the arrival midway between early and late that the
# port-budget procedure of the constraints measures.
if {$no_spef} {
  note insertion "not measured: without a built tree the clock port's driver alone sets the arrival"
  finish $title
}

set groups [dict create top {} lane {} regfile {}]
set regfile_pins [dict create]
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"] \
               -filter "direction == input"] {
  if {[get_name $pin] in {rclk wclk}} {
    dict set regfile_pins [get_full_name $pin] 1
  }
}
dict for {pin times} [dict get [::clock_arrival::latencies] clk] {
  set name [get_full_name $pin]
  set time [expr {1e12 * [lindex [dict values $times] 0]}]
  if {[dict exists $regfile_pins $name]} {
    dict lappend groups regfile $time
  } elseif {[string match u_lane* $name]} {
    dict lappend groups lane $time
  } else {
    dict lappend groups top $time
  }
}
set all {}
dict for {group times} $groups {
  if {[llength $times] == 0} {
    judge clock_pins 0 "no clk pins found for the $group group"
    continue
  }
  lappend all {*}$times
  note insertion [format "%s/%s clk at %-8s %6d pins, min %.1f, mean %.1f, max %.1f ps" $mode $corner $group \
    [llength $times] [tcl::mathfunc::min {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}
if {[llength $all]} {
  note skew [format "%s/%s clk across both levels %.1f ps" $mode $corner \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
}

# ============================================================================
# Clock-tree paths of the engine's timing model
# ============================================================================
# Earliest and latest clk arrival at the registers of both levels, for a
# rise and for a fall at the clk port, as write_timing_model measures them
# for the engine's Liberty: without derates, without source latency and
# with no driver at the clk port. The model is written with the functional
# constraints, so only the functional session writes them. Derates and the
# driver are removed only here, after every figure above.
if {$mode != "func"} {
  finish $title
}

unset_timing_derate
set_clock_latency -source 0 [get_clocks clk]

# OpenSTA has no command that removes a driving cell. A null cell leaves
# the port with no transition, as the engine's views SDC does.
set clk_port [get_ports clk]
sta::set_drive_cell_cmd NULL NULL $clk_port NULL 0 0 NULL \
  [sta::parse_rise_fall_flags {}] [sta::parse_min_max_all_flags {}]
set port_slew [get_property $clk_port slew_max]
judge clk_driver [expr {$port_slew == 0.0}] [format "clk port slew %.1f ps with the driver removed" $port_slew]

# Registers as in the insertion figures above, so clock gates are left out;
# the lanes' register files count, as they do in the model writer's view
sta::worst_slack_cmd max
set registers 0
set extremes [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  if {[::clock_arrival::active_edge $vertex] eq ""} {
    continue
  }
  set clocked 0
  foreach transition {rise fall} {
    foreach {side word} {min earliest max latest} {
      dict for {key time} [::clock_arrival::edges $vertex $transition $side] {
        lassign $key clock path_corner edge
        if {$clock != "clk"} {
          continue
        }
        set clocked 1
        set time [expr {1e12 * $time}]
        if {[dict exists $extremes $edge $word]} {
          set held [lindex [dict get $extremes $edge $word] 0]
          if {($side == "min" && $time >= $held) || ($side == "max" && $time <= $held)} {
            continue
          }
        }
        dict set extremes $edge $word [list $time [get_full_name $pin]]
      }
    }
  }
  incr registers $clocked
}

set found [expr {$registers > 0}]
foreach edge {rise fall} {
  foreach word {earliest latest} {
    if {![dict exists $extremes $edge $word]} {
      set found 0
    }
  }
}
judge model_arrivals $found "$registers register clk pins reached by clk, both edges found"
if {!$found} {
  finish $title
}

set arrivals [file join $reports clk_arrivals.$corner.txt]
set stream [open $arrivals.part w]
puts $stream "# clk_arrivals.$corner.txt    clk arrival at the registers of both levels"
puts $stream "# Written by scripts/flat_sta.tcl, $mode/$corner"
puts $stream "# top  $top_netlist $top_spef"
puts $stream "# lane $lane_netlist $lane_spef"
puts $stream "# ps after the clk port's edge, without derates, source latency or port driver"
puts $stream "corner $corner"
puts $stream "registers $registers"
foreach edge {rise fall} {
  foreach word {earliest latest} {
    lassign [dict get $extremes $edge $word] time name
    puts $stream [format "%s %-8s %9.3f %s" $edge $word $time $name]
    note model_arrivals [format "%s/%s clk %s %-8s %7.1f ps at %s" $mode $corner $edge $word $time $name]
  }
}
close $stream
file rename -force $arrivals.part $arrivals
report_clock_latency -clock clk -digits 3 > [file join $reports clk_latency.$corner.txt]

finish $title
