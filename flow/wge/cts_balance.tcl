# =============================================================================
# cts_balance.tcl    Delay buffers that even out the top's clock tree
# =============================================================================
# Sourced by cts_repair.tcl once the tree is built. The tree builder treats
# each clock gate as one sink, so registers behind a gate's own subtree and
# registers hung on the main tree differ by a buffer level or two (about
# 100 ps of spread at SS). Each branch of the tree is delayed here, as high
# up as its registers allow, until every clk register is clocked close to
# the latest, give or take its offset below.

set ::wge_balance_buffers 0

# Intended offsets from the common arrival, in ps. The operand port's
# registers take opd_data with no hold allowance outside (minimum input
# delay 0): clocked 30 ps early, they still missed hold by up to 11 ps at
# FF before repair (top-route-6's tree, placement parasitics), against
# about 41 ps at the common arrival, on 1,024 endpoints. The drain queues
# once took a late offset too, for the lanes' drain words. Those misses
# came from lanes clocked 20 ps early (their tree's longest path taken for
# its mean), and they are balanced to the mean now.
set ::wge_clock_offsets {
  u_act_compressor.low_data*             -30.0
  u_act_compressor.high_data*            -30.0
  u_grad_compressor.low_data*            -30.0
  u_grad_compressor.high_data*           -30.0
}

proc clock_offset { inst_name } {
  foreach {pattern offset} $::wge_clock_offsets {
    if { [string match $pattern $inst_name] } {
      return $offset
    }
  }
  return 0.0
}

# Clock arrival of each clk register at the balance corner, less its
# intended offset, in ps
proc register_arrivals { } {
  estimate_parasitics -placement
  set arrivals [dict create]
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if { ![dict exists $all clk] } {
    utl::error FLW 950 "No clk register arrival: is the clock propagated?"
  }
  dict for {pin corners} [dict get $all clk] {
    set iterm [sta::sta_to_db_pin $pin]
    set offset [clock_offset [[$iterm getInst] getName]]
    dict set arrivals [iterm_key $iterm] \
      [expr { [sta::time_sta_ui [dict get $corners $::wge_corner]] - $offset }]
  }
  return $arrivals
}

proc iterm_key { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The tree below a net: for each buffer, inverter or clock gate that it
# feeds, that cell's input iterm and output net
proc tree_children { net } {
  set children {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]] } {
      continue
    }
    foreach out [$inst getITerms] {
      if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
        lappend children [list $iterm [$out getNet]]
      }
    }
  }
  return $children
}

# Smallest room (target minus arrival) of the clk registers below a net;
# an empty string where none is below
proc branch_room { net arrivals target } {
  set room ""
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set name [iterm_key $iterm]
    if { [dict exists $arrivals $name] } {
      set here [expr { $target - [dict get $arrivals $name] }]
      if { $room == "" || $here < $room } {
        set room $here
      }
    }
  }
  foreach child [tree_children $net] {
    set here [branch_room [lindex $child 1] $arrivals $target]
    if { $here != "" && ($room == "" || $here < $room) } {
      set room $here
    }
  }
  return $room
}

# Buffers ahead of a branch's input pin, placed at the branch's driver
proc delay_branch { iterm count } {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  for { set k 0 } { $k < $count } { incr k } {
    incr ::wge_balance_buffers
    set source_net [$iterm getNet]
    set net [add_net clk_balance_$::wge_balance_buffers]
    $iterm disconnect
    $iterm connect $net
    add_buffer clk_balance_buffer_$::wge_balance_buffers $x $y $source_net $net
  }
}

# Top down: a branch takes as many buffers as its latest register allows,
# less what its parents took
proc balance_branch { net arrivals target step given } {
  foreach child [tree_children $net] {
    lassign $child iterm child_net
    set room [branch_room $child_net $arrivals $target]
    if { $room == "" } {
      continue
    }
    set count [expr { int(floor(($room - $given) / $step)) }]
    if { $count > 0 } {
      delay_branch $iterm $count
    } else {
      set count 0
    }
    balance_branch $child_net $arrivals $target $step [expr { $given + $count * $step }]
  }
}

# -----------------------------------------------------------------------------
# Rounds
# -----------------------------------------------------------------------------
# A buffer's delay is taken high at first, so that no branch overshoots;
# each later round measures again and adds what is still missing.
set root_net [[[ord::get_db_block] findBTerm clk] getNet]
foreach step { 24.0 18.0 14.0 } {
  set arrivals [register_arrivals]
  set times    [lsort -real [dict values $arrivals]]
  set target   [lindex $times end]
  utl::info FLW 951 [format "clk registers at %.1f to %.1f ps (%s, less offsets) before a round of %.0f ps steps." \
    [lindex $times 0] $target $::wge_corner $step]
  balance_branch $root_net $arrivals $target $step 0.0
}
set arrivals [register_arrivals]
set times    [lsort -real [dict values $arrivals]]
utl::info FLW 952 [format "clk registers at %.1f to %.1f ps (%s, less offsets) after %d balance buffers." \
  [lindex $times 0] [lindex $times end] $::wge_corner $::wge_balance_buffers]
