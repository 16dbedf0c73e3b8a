# =============================================================================
# eco_hold_swap.tcl    Hold at FF by threshold-voltage swaps on the routed top
# =============================================================================
# Run through the flow's 'run' target on the first ECO's layout
# (SWAP_INPUT_ODB, with its SDC and extracted SPEF), where that ECO's new
# nets have their wires. For each FF endpoint whose hold slack is under
# SWAP_HOLD_MARGIN, the cells of its worst hold path, from the endpoint
# back, are moved one threshold voltage slower (SLVT to LVT, LVT to RVT)
# while the worst SS setup slack through the cell stays at SWAP_SETUP_MARGIN
# or more, until the endpoint reaches the margin. The cells keep their
# footprint and pins, so no wire changes and the extraction stays valid;
# the final report extracts the layout again. The swaps are listed in
# REPORTS_DIR/6_eco_hold_swap.txt, and the database goes to
# SWAP_OUTPUT_ODB.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_COMMON_DIR)/timing_summary.tcl
load_design $::env(SWAP_INPUT_ODB) $::env(SWAP_INPUT_SDC)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(SWAP_INPUT_SPEF)
}
set scene_names [sta::scenes]
if { [lindex $scene_names 0] != "slow" || [lindex $scene_names 1] != "fast" } {
  utl::error FLW 1001 "eco hold swap: expected the scenes slow and fast, found $scene_names"
}

# With both corners in one session, the divided clocks take the slow
# corner's latency up to the divider at FF too, and their paths read far
# short of hold here while sign-off finds them met (flow/wge/eco_sensor.tcl).
set divided_clocks [get_clocks -quiet {cnv_div cnv_clk}]
if { [llength $divided_clocks] != 2 } {
  utl::error FLW 1002 "eco hold swap: expected the clocks cnv_div and cnv_clk, found [llength $divided_clocks]"
}
set_false_path -to $divided_clocks
set_false_path -from $divided_clocks

set hold_margin  $::env(SWAP_HOLD_MARGIN)
set setup_margin $::env(SWAP_SETUP_MARGIN)
set summary $::env(REPORTS_DIR)/6_eco_hold_swap_summary.txt
file delete $summary
write_timing_summary $summary "Before the swaps (first ECO's layout, extracted parasitics)"

# The same cell one threshold voltage slower, or NULL
proc slower_master { master } {
  if { ![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> stem flavour] } {
    return NULL
  }
  set next [dict get {SL L L R} $flavour]
  return [[ord::get_db] findMaster $stem$next]
}

# The same cell one threshold voltage faster, or NULL
proc faster_master { master } {
  if { ![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem flavour] } {
    return NULL
  }
  set next [dict get {R L L SL} $flavour]
  return [[ord::get_db] findMaster $stem$next]
}

# Least slack over every path group that find_timing_paths returns
proc worst_slack { args } {
  set worst 1e30
  foreach path [find_timing_paths {*}$args] {
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
  return $worst
}

# Output pin of a cell, as the timer's pin
proc output_pin { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return ""
}

# The registers below a clock buffer that the first ECO added for slew
# come later than that ECO's repair saw. Each such buffer, and each clock
# gate that it drives, moves to a faster threshold voltage, one step at a
# time while each step lowers the sum of the FF hold shortfalls under the
# margin and keeps SS setup at the setup margin.
proc hold_shortfall { margin } {
  set total 0.0
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 5000 -endpoint_path_count 1 \
                  -slack_max $margin] {
    set total [expr { $total + $margin - [get_property $path slack] }]
  }
  return $total
}
set clock_swaps {}
foreach inst [$block getInsts] {
  if { ![string match clk_slew_buffer_* [$inst getName]] } {
    continue
  }
  set cells [list $inst]
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      foreach sink [[$iterm getNet] getITerms] {
        if { [$sink isInputSignal] && [string match ICG* [[[$sink getInst] getMaster] getName]] } {
          lappend cells [$sink getInst]
        }
      }
    }
  }
  foreach cell $cells {
    while { 1 } {
      set master [$cell getMaster]
      set faster [faster_master $master]
      if { $faster == "NULL" } {
        break
      }
      set before_shortfall [hold_shortfall $hold_margin]
      replace_cell [$cell getName] [$faster getName]
      set after_shortfall [hold_shortfall $hold_margin]
      set setup [worst_slack -path_delay max -scenes slow]
      if { $after_shortfall >= $before_shortfall || $setup < $setup_margin } {
        replace_cell [$cell getName] [$master getName]
        break
      }
      lappend clock_swaps "[$cell getName]: [$master getName] [$faster getName]"
      utl::info FLW 1005 [format "eco hold swap: %s to %s, FF hold shortfall %.1f to %.1f ps, SS setup WNS %.1f ps" \
                            [$cell getName] [$faster getName] $before_shortfall $after_shortfall $setup]
    }
  }
}

set report [open $::env(REPORTS_DIR)/6_eco_hold_swap.txt w]
puts $report "# clock cells: [join $clock_swaps {; }]"
puts $report "# endpoint  FF_hold_before_ps  FF_hold_after_ps  swaps (cell: from to)"
set ends [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $hold_margin]
# Every endpoint's pin, slack and data path cells, read before any swap:
# a swap frees the timer's paths
set work {}
foreach end_path $ends {
  set end_pin [get_property $end_path endpoint]
  # Data path cells from the endpoint back, registers and ports left out
  set cells {}
  foreach point [lreverse [get_property $end_path points]] {
    set pin [get_property $point pin]
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" || $iterm == "" || ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^(SDF|DFF|ICG|DLL)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock] } {
      continue
    }
    if { [lsearch -exact $cells $inst] < 0 } {
      lappend cells $inst
    }
  }
  lappend work [list $end_pin [get_full_name $end_pin] [get_property $end_path slack] $cells]
}
set swapped 0
set short 0
foreach entry $work {
  lassign $entry end_pin end_name before cells
  set slack   [worst_slack -to $end_pin -path_delay min -scenes fast]
  set swaps   {}
  foreach inst $cells {
    while { $slack < $hold_margin } {
      set master [$inst getMaster]
      set slower [slower_master $master]
      if { $slower == "NULL" } {
        break
      }
      set out [output_pin $inst]
      if { $out == "" || $out == "NULL" } {
        utl::error FLW 1004 "eco hold swap: no output pin of [$inst getName] found by the timer"
      }
      replace_cell [$inst getName] [$slower getName]
      set setup   [worst_slack -through $out -path_delay max -scenes slow]
      set trial   [worst_slack -to $end_pin -path_delay min -scenes fast]
      if { $setup < $setup_margin || $trial <= $slack } {
        replace_cell [$inst getName] [$master getName]
        break
      }
      lappend swaps "[$inst getName]: [$master getName] [$slower getName]"
      set slack $trial
      incr swapped
    }
    if { $slack >= $hold_margin } {
      break
    }
  }
  if { $slack < $hold_margin } {
    incr short
  }
  puts $report [format "%s %.1f %.1f %s" $end_name $before $slack [join $swaps "; "]]
}
close $report
utl::info FLW 1003 "eco hold swap: [llength $ends] FF endpoints under $hold_margin ps; $swapped swaps; $short still under the margin"
write_timing_summary $summary "After the swaps (extracted parasitics of the cells' old flavours' wires)"
orfs_write_db $::env(SWAP_OUTPUT_ODB)
