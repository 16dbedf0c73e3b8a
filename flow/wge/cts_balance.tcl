# =============================================================================
# cts_balance.tcl    Delay buffers that even out the top's clock tree
# =============================================================================
# Sourced by cts_repair.tcl once the tree is built. The tree builder treats
# each clock gate as one sink, so registers behind a gate's own subtree and
# registers hung on the main tree differ by a buffer level or two (about
# 100 ps of spread at SS). Each branch of the tree is delayed here, as high
# up as its registers allow, until every clk register is clocked close to
# the latest, give or take its intended offset (clock_tree.tcl).

set ::wge_balance_buffers 0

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
# less what its parents took. A register hung on a net that also feeds
# branches is delayed on its own: the tree builder left one on a trunk
# net in top-route-8 (u_act_compressor.out_word[50]), 37 ps before the rest.
proc balance_branch { net arrivals target step given } {
  set children [tree_children $net]
  if { [llength $children] > 0 } {
    foreach iterm [$net getITerms] {
      set name [iterm_key $iterm]
      if { ![$iterm isInputSignal] || ![dict exists $arrivals $name] } {
        continue
      }
      set count [expr { int(floor(($target - [dict get $arrivals $name] - $given) / $step)) }]
      if { $count > 0 } {
        delay_branch $iterm $count
      }
    }
  }
  foreach child $children {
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
  estimate_parasitics -placement
  set arrivals [register_arrivals]
  set times    [lsort -real [dict values $arrivals]]
  set target   [lindex $times end]
  utl::info FLW 951 [format "clk registers at %.1f to %.1f ps (%s, less offsets) before a round of %.0f ps steps." \
    [lindex $times 0] $target $::wge_corner $step]
  balance_branch $root_net $arrivals $target $step 0.0
}
estimate_parasitics -placement
set arrivals [register_arrivals]
set times    [lsort -real [dict values $arrivals]]
utl::info FLW 952 [format "clk registers at %.1f to %.1f ps (%s, less offsets) after %d balance buffers." \
  [lindex $times 0] [lindex $times end] $::wge_corner $::wge_balance_buffers]
