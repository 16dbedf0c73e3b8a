# ============================================================================
# cts_repair.tcl    Register-file clocks, constraints and post-tree repair
# ============================================================================
# Sourced by the flow once the tree is built and legalised (POST_CTS_TCL),
# with the stock repair skipped (SKIP_CTS_REPAIR_TIMING).

source $::env(FLOW_COMMON_DIR)/timing_summary.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------
# The port delays now count from the mean clock arrival at the registers
# (a reference pin), which the SDC finds only with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(LANE_CTS_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register-file clock pins onto the tree
# ----------------------------------------------------------------------------
# Each register file taken off the clock net in cts_prepare.tcl gets one
# tree buffer beside its clock pins. Its input joins the ungated tree net,
# among the nearest few, that brings the register file's clock closest to
# the registers' mean arrival (late, at the slow corner). Nearly all
# registers sit behind clock gates, so the nearest ungated leaf alone
# would clock a bank up to 250 ps late.
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set candidates    10                                  ;# nearest ungated nets tried
set close_enough  10.0                                ;# ps from the mean: stop there

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# A net is ungated when the way back to a clock port passes only buffers
# and inverters.
proc ungated { net } {
  while { 1 } {
    if { [llength [$net getBTerms]] > 0 } {
      return 1
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return 0
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
      return 0
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set input [$iterm getNet]
      }
    }
    if { $input == "NULL" } {
      return 0
    }
    set net $input
  }
}

proc mean_late_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $sum / [llength $pins] }]
}

# Ungated nets of the built tree, with their drivers' places
set tree_nets {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if { $driver == "NULL" || [[[$driver getInst] getMaster] getName] ni $::env(CTS_BUF_LIST) } {
    continue
  }
  if { [ungated $net] } {
    lassign [[$driver getInst] getLocation] x y
    lappend tree_nets [list $net $x $y]
  }
}
if { [llength $tree_nets] == 0 } {
  utl::error FLW 931 "No ungated net of the clock tree found."
}

set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if { ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
    lappend register_pins $pin
  }
}
set target [mean_late_arrival $register_pins]

set by_macro [dict create]
foreach entry $::lane_macro_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend by_macro $inst_name $pin_name
}

set index 0
dict for {inst_name pin_names} $by_macro {
  set inst [$block findInst $inst_name]

  # Buffer and its net, at the middle of the macro's clock pins
  set sum_x 0
  set sum_y 0
  set net [odb::dbNet_create $block regfile_clock_$index]
  $net setSigType CLOCK
  foreach pin_name $pin_names {
    set iterm [$inst findITerm $pin_name]
    set box [$iterm getBBox]
    set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2 }]
    set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2 }]
    $iterm connect $net
  }
  set pin_x [expr { $sum_x / [llength $pin_names] }]
  set pin_y [expr { $sum_y / [llength $pin_names] }]
  set driver [odb::dbInst_create $block $buffer_master regfile_clock_driver_$index]
  $driver setLocation $pin_x $pin_y
  $driver setPlacementStatus PLACED
  global_connect
  foreach iterm [$driver getITerms] {
    if { [$iterm isOutputSignal] } {
      $iterm connect $net
    } elseif { [$iterm isInputSignal] } {
      set driver_input $iterm
    }
  }
  set macro_pins [get_pins -of_objects [get_nets regfile_clock_$index] -filter "direction == input"]

  # Nearest ungated tree nets, each tried in turn
  set ranked {}
  foreach entry $tree_nets {
    lassign $entry tree_net x y
    lappend ranked [list [expr { abs($x - $pin_x) + abs($y - $pin_y) }] $tree_net]
  }
  set best {}
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr { $candidates - 1 }]] {
    lassign $entry distance tree_net
    $driver_input connect $tree_net
    estimate_parasitics -placement
    set error [expr { abs([mean_late_arrival $macro_pins] - $target) }]
    if { $best == {} || $error < [lindex $best 0] } {
      set best [list $error $tree_net $distance]
    }
    $driver_input disconnect
    if { $error < $close_enough } {
      break
    }
  }
  lassign $best error tree_net distance
  $driver_input connect $tree_net
  estimate_parasitics -placement
  utl::info FLW 932 [format "%s clocked from %s (%.1f um away): %.1f ps late, registers %.1f ps." \
    $inst_name [$tree_net getName] [ord::dbu_to_microns $distance] \
    [mean_late_arrival $macro_pins] $target]
  incr index
}

# The new buffers sit on the register files' pins until legalised.
detailed_placement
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
write_timing_summary $summary "After the tree, before repair (placement parasitics)"

# ----------------------------------------------------------------------------
# Setup and hold repair at both corners
# ----------------------------------------------------------------------------
# Scan inputs take their own hold margin (scan_hold.tcl).
source $::env(FLOW_COMMON_DIR)/scan_hold.tcl
repair_timing_scan_apart
detailed_placement
check_placement
estimate_parasitics -placement

write_timing_summary $summary "After repair and legalisation (placement parasitics)"
