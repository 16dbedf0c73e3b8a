# =============================================================================
# cts_repair.tcl    Lane clocks, constraints and post-tree repair
# =============================================================================
# Sourced by the flow once the tree is built and legalised (POST_CTS_TCL),
# with the stock repair skipped (SKIP_CTS_REPAIR_TIMING).

source $::env(FLOW_COMMON_DIR)/timing_summary.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The flow sources this file inside a procedure: what the procedures below
# share is global.
set ::wge_block   $block
set ::wge_buffer  [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
# A lane's clock pin can load far more than a register's: the chain's
# last buffer is the larger one.
set ::wge_driver  [[ord::get_db] findMaster $::env(WGE_LANE_CLOCK_DRIVER)]
set ::wge_corner  $::env(WGE_BALANCE_CORNER)          ;# corner the balance is made at
set ::wge_chains  0
set tolerance     8.0                                 ;# ps, about half a buffer's delay
set segment       [expr {80 * $dbu}]                  ;# longest wire between chain buffers
set pin_offset    [expr {3 * $dbu}]                   ;# last buffer's distance from a lane pin
set most_buffers  40                                  ;# most buffers one balancing loop adds

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Clock routing rules
# -----------------------------------------------------------------------------
# The tree builder gives clock nets double width and spacing on every layer.
# On the access layers, where a clock wire drops to a gate or a buffer
# beside the M1 and M2 rails, the routed wires kept only the default
# spacing, and an ECO that reads them back found about 1,100 spacing markers
# (top-route-5). The rule keeps its double spacing on the trunk layers and
# takes the default on the access layers.
source $::env(FLOW_COMMON_DIR)/clock_rules.tcl
clock_rules_on_trunk $::env(CLOCK_ACCESS_LAYERS)

source $::env(WGE_FLOW)/clock_tree.tcl

# -----------------------------------------------------------------------------
# Clock arrivals, midway between early and late, as the port budgets count
# -----------------------------------------------------------------------------
proc top_mean_arrival { } {
  lassign [::clock_arrival::measure clk] name pins means
  return [sta::time_sta_ui [dict get $means $::wge_corner]]
}

proc pin_arrival { pin_name } {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set pin   [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times clk $::wge_corner]]
}

# -----------------------------------------------------------------------------
# Buffers
# -----------------------------------------------------------------------------
proc add_buffer { name x y input_net output_net { master "" } } {
  if { $master == "" } {
    set master $::wge_buffer
  }
  set inst [odb::dbInst_create $::wge_block $master $name]
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      $iterm connect $output_net
    } elseif { [$iterm isInputSignal] } {
      $iterm connect $input_net
    }
  }
  return $inst
}

proc add_net { name } {
  set net [odb::dbNet_create $::wge_block $name]
  $net setSigType CLOCK
  return $net
}

proc box_centre { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Puts a buffer ahead of a chain's head on the source net; the new buffer
# becomes the head.
proc lengthen_chain { prefix source_net head x y } {
  incr ::wge_chains
  set net   [add_net ${prefix}_pad_$::wge_chains]
  set input [$head findITerm A]
  $input disconnect
  $input connect $net
  return [add_buffer ${prefix}_pad_buffer_$::wge_chains $x $y $source_net $net]
}

# -----------------------------------------------------------------------------
# Top tree balance
# -----------------------------------------------------------------------------
source $::env(WGE_FLOW)/cts_balance.tcl

# -----------------------------------------------------------------------------
# Lane chains
# -----------------------------------------------------------------------------
# Each lane's clock runs from the port along the spine, at mid height of the
# spine above the notch, then straight to the lane's pin, with a buffer at
# least every 80 um and the last one beside the pin.
# The lane's views carry the mean clock arrival at its registers, at the
# slow corner. The model's own longest tree path is 22 ps later than that
# mean in lane-route-3, and a top balanced to it clocked the lanes'
# registers about 20 ps before its own (flat timing of top-route-6).
set insertion [lane_insertion $::env(WGE_LANE_CLOCK_SLOW)]
set top_start [top_mean_arrival]
utl::info FLW 943 [format "Lane registers' mean insertion delay %.1f ps (slow view); top registers' mean arrival %.1f ps." \
  $insertion $top_start]

set die_points [[$block getDieAreaPolygon] getPoints]
set die_box    [$block getDieArea]
set inner_y    0
for { set k 0 } { $k < [$die_points size] } { incr k } {
  set point [$die_points get $k]
  if { [$point x] != [$die_box xMin] && [$point x] != [$die_box xMax]
       && [$point y] != [$die_box yMin] && [$point y] != [$die_box yMax] } {
    set inner_y [$point y]
  }
}
set upper_lane_y [$die_box yMax]
foreach entry $::wge_lane_clock_pins {
  set inst [$block findInst [lindex $entry 0]]
  if { [$inst getOrient] == "R0" } {
    set upper_lane_y [expr { min($upper_lane_y, [[$inst getBBox] yMin]) }]
  }
}
set run_y [expr { ($inner_y + $upper_lane_y) / 2 }]

# The port's driver, at the specification's drive, sees one buffer beside
# the port. Its net feeds the top's tree and each lane's chain.
set entry_nets [dict create]
foreach entry $::wge_lane_clock_pins {
  set source_name [lindex $entry 2]
  if { [dict exists $entry_nets $source_name] } {
    continue
  }
  set port_net  [$block findNet $source_name]
  set entry_net [add_net ${source_name}_entry]
  foreach iterm [$port_net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $entry_net
    }
  }
  lassign [box_centre [[lindex [$port_net getBTerms] 0] getBBox]] port_x port_y
  add_buffer ${source_name}_entry_buffer $port_x $port_y $port_net $entry_net
  dict set entry_nets $source_name [list $entry_net $port_x $port_y]
}

set lane_chains {}
foreach entry $::wge_lane_clock_pins {
  lassign $entry inst_name pin_name source_name
  set inst       [$block findInst $inst_name]
  lassign [dict get $entry_nets $source_name] source_net port_x port_y
  lassign [box_centre [[$inst findITerm $pin_name] getBBox]] pin_x pin_y
  if { $pin_y > $run_y } {
    set end_y [expr { $pin_y - $pin_offset }]
  } else {
    set end_y [expr { $pin_y + $pin_offset }]
  }

  # Corners of the way: off the port to the run, along it, to the pin
  set way [list [list $port_x $run_y] [list $pin_x $run_y] [list $pin_x $end_y]]
  set length [expr { abs($run_y - $port_y) + abs($pin_x - $port_x) + abs($end_y - $run_y) }]
  set stages [expr { max(1, int(ceil(double($length) / $segment))) }]

  # Buffer places: the first beside the port, so that the port's own net
  # stays short, then evenly along the way, the last at its end
  set places [list [list $port_x $port_y]]
  for { set stage 1 } { $stage <= $stages } { incr stage } {
    set walk [expr { $length * $stage / double($stages) }]
    set x $port_x
    set y $port_y
    foreach corner_point $way {
      lassign $corner_point next_x next_y
      set step [expr { abs($next_x - $x) + abs($next_y - $y) }]
      if { $walk <= $step } {
        if { $step > 0 } {
          set x [expr { $x + ($next_x - $x) * $walk / $step }]
          set y [expr { $y + ($next_y - $y) * $walk / $step }]
        }
        set walk 0
        break
      }
      set walk [expr { $walk - $step }]
      set x $next_x
      set y $next_y
    }
    lappend places [list $x $y]
  }
  incr stages

  set input_net $source_net
  set head ""
  set stage 0
  foreach place $places {
    incr stage
    if { $stage == $stages } {
      set output_net [add_net ${inst_name}_clock]
    } else {
      set output_net [add_net ${inst_name}_clock_$stage]
    }
    set master ""
    if { $stage == $stages } {
      set master $::wge_driver
    }
    set buffer [add_buffer ${inst_name}_clock_buffer_$stage {*}$place $input_net $output_net $master]
    if { $head == "" } {
      set head $buffer
    }
    set input_net $output_net
  }
  [$inst findITerm $pin_name] connect $input_net
  lappend lane_chains [list $inst_name/$pin_name $source_net $head [lindex $places 0]]
}

# -----------------------------------------------------------------------------
# Balance
# -----------------------------------------------------------------------------
# A lane's registers are clocked at its pin's arrival plus its insertion.
# Where the shortest chain still brings some lane later than the top's
# registers, the whole top tree is delayed at its root by buffers between
# the port and the tree; then each lane's chain is lengthened at its start
# until its registers meet the top's.
set latest 0.0
foreach chain $lane_chains {
  set latest [expr { max($latest, [pin_arrival [lindex $chain 0]]) }]
}

set root_count 0
lassign [dict get $entry_nets clk] source_net port_x port_y
set top_mean [top_mean_arrival]
while { $top_mean < $latest + $insertion - $tolerance && $root_count < $most_buffers } {
  incr root_count
  set tree_net [add_net clk_tree_delay_$root_count]
  set heads {}
  foreach chain $lane_chains {
    lappend heads [[lindex $chain 2] getName]
  }
  foreach iterm [$source_net getITerms] {
    if { ![$iterm isInputSignal] || [[$iterm getInst] getName] in $heads } {
      continue
    }
    $iterm disconnect
    $iterm connect $tree_net
  }
  add_buffer clk_tree_delay_buffer_$root_count $port_x [expr { $port_y + $root_count * $dbu }] \
    $source_net $tree_net
  estimate_parasitics -placement
  set top_mean [top_mean_arrival]
}
utl::info FLW 944 [format "Top tree delayed by %d buffers at its root: registers' mean arrival %.1f ps,\
  latest lane pin %.1f ps." $root_count $top_mean $latest]

proc pad_chain { pin_name source_net head first_place count } {
  lassign $first_place x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for { set k 0 } { $k < $count } { incr k } {
    set head [lengthen_chain [lindex [split $pin_name /] 0]_clock $source_net $head \
      [expr { $x + ($::wge_chains % 4) * 2 * $dbu }] [expr { $y + ($::wge_chains / 4 % 4) * $dbu }]]
  }
  return $head
}

# One pad buffer gives the delay of each; the rest go in at once, and single
# buffers settle the last step.
foreach chain $lane_chains {
  lassign $chain pin_name source_net head first_place
  set pads    0
  set arrival [pin_arrival $pin_name]
  set step    0.0
  while { $arrival + $insertion < $top_mean - $tolerance && $pads < $most_buffers } {
    set count 1
    if { $step > 0.0 } {
      set count [expr { max(1, int(($top_mean - $insertion - $arrival) / $step)) }]
    }
    set head [pad_chain $pin_name $source_net $head $first_place $count]
    incr pads $count
    set before  $arrival
    set arrival [pin_arrival $pin_name]
    if { $pads == 1 } {
      set step [expr { $arrival - $before }]
    }
  }
  utl::info FLW 945 [format "%s: %d pad buffers, pin at %.1f ps, registers at about %.1f ps (top %.1f ps)." \
    $pin_name $pads $arrival [expr { $arrival + $insertion }] $top_mean]
}

# -----------------------------------------------------------------------------
# Clock sinks far from their drivers
# -----------------------------------------------------------------------------
# The tree builder can leave a sink on a trunk net far from its driver:
# top-route-7 had a register 137 um from its BUFx16f, and its clock pin
# read 122.7 ps of slew at TT against sign-off's 60 ps. Such a sink gets a
# buffer halfway along. Sinks up to 86 um away met the limit there.
set far_sink [expr {100 * $dbu}]
set far_buffers 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin == "NULL" || [$clock_pin getNet] == "NULL" } {
    continue
  }
  set net [$clock_pin getNet]
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver == "NULL" } {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  lassign [$inst getLocation] sink_x sink_y
  if { abs($driver_x - $sink_x) + abs($driver_y - $sink_y) <= $far_sink } {
    continue
  }
  incr far_buffers
  set sink_net [add_net clk_far_sink_$far_buffers]
  $clock_pin disconnect
  $clock_pin connect $sink_net
  add_buffer clk_far_sink_buffer_$far_buffers [expr { ($driver_x + $sink_x) / 2 }] \
    [expr { ($driver_y + $sink_y) / 2 }] $net $sink_net
}
utl::info FLW 946 "$far_buffers clock sinks more than 100 um from their drivers got a buffer halfway."

# The new buffers sit on their ideal places until legalised.
global_connect
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Constraints against the built tree
# -----------------------------------------------------------------------------
# The port delays now count from the mean clock arrival at the top's
# registers (a reference pin), which the SDC finds only with the tree built.
set ::clock_tree_built 1
read_sdc $::env(WGE_CTS_SDC)

estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Scan chains behind the tree
# -----------------------------------------------------------------------------
# Each chain is reordered by clock-gate group, then by placement, so that its
# hops stay on one branch of the tree and need no hold repair.
source $::env(FLOW_COMMON_DIR)/scan_reorder.tcl
estimate_parasitics -placement

set summary $::env(REPORTS_DIR)/4_cts_summary.txt
file delete $summary
set report [open $summary w]
foreach chain $lane_chains {
  set pin_name [lindex $chain 0]
  puts $report [format "  lane clock pin %-14s at %6.1f ps (%s), registers at about %6.1f ps" \
    $pin_name [pin_arrival $pin_name] $::wge_corner [expr { [pin_arrival $pin_name] + $insertion }]]
}
puts $report [format "  lane insertion %.1f ps, top tree root delay buffers %d" $insertion $root_count]
close $report
write_timing_summary $summary "After the tree, before repair (placement parasitics)"

# Worst paths and a snapshot of the balanced tree, read before repair
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields { fanout cap slew } \
  -digits 1 > $::env(REPORTS_DIR)/4_cts_balanced_paths.txt
write_db $::env(RESULTS_DIR)/4_1_balanced.odb

# -----------------------------------------------------------------------------
# Setup and hold repair at both corners
# -----------------------------------------------------------------------------
# The sensor's EN and SEL registers sit behind the divider, the gate and an
# inverter, about 450 ps after the registers that feed them, and the lane
# foot registers face the lanes' own trees.
# Scan inputs take their own hold margin (scan_hold.tcl).
source $::env(FLOW_COMMON_DIR)/scan_hold.tcl
repair_timing_scan_apart
detailed_placement
check_placement
estimate_parasitics -placement

write_timing_summary $summary "After repair and legalisation (placement parasitics)"
