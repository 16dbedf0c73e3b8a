# =============================================================================
# eco_clock.tcl    Clock tree balance on extracted parasitics
# =============================================================================
# Sourced by flow/common/eco.tcl ahead of its repair (ECO_CLOCK_TCL), with
# the extracted SPEF read at every corner. The tree was balanced on the
# placement estimate, which is wrong by different amounts on different
# branches: long trunk wires come out faster once routed, buffer-bound
# branches do not. Here each branch is moved towards the common arrival by
# changing the threshold voltage of its buffer or clock gate (SLVT is
# faster, RVT slower than the tree's LVT). The cells keep their footprint
# and pins, so no wire changes and the extraction stays valid.

source $::env(WGE_FLOW)/clock_tree.tcl
set ::wge_corner $::env(WGE_BALANCE_CORNER)

# A BUFx12 stage moved by -3.7 ps in SLVT and +6.8 ps in RVT on
# top-route-9 at SS; a branch is tried only where half a step is wanted.
set earlier_from -1.5                                 ;# ps, a faster flavour tried below this
set later_from    3.0                                 ;# ps, a slower flavour tried above this

# -----------------------------------------------------------------------------
# Sinks
# -----------------------------------------------------------------------------
# Each clk register at its arrival less its intended offset, and each lane
# clk pin at its arrival plus the lane's own mean insertion delay, read from
# the routed lane's extraction
proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return $iterm
    }
  }
  return NULL
}

proc pin_time { iterm } {
  sta::worst_slack_cmd max
  set pin    [get_pins [iterm_key $iterm]]
  set vertex [lindex [$pin vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if { ![dict exists $times clk $::wge_corner] } {
    utl::error FLW 960 "eco: no clk arrival at [iterm_key $iterm]"
  }
  return [sta::time_sta_ui [dict get $times clk $::wge_corner]]
}

proc clock_sinks { insertion } {
  set sinks [register_arrivals]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set pin [$inst findITerm clk]
    if { $pin != "NULL" && [$pin getNet] != "NULL" } {
      dict set sinks [iterm_key $pin] [expr { [pin_time $pin] + $insertion }]
    }
  }
  return $sinks
}

# Arrivals of the sinks below a net
proc sink_times { net sinks } {
  set found {}
  foreach iterm [$net getITerms] {
    set name [iterm_key $iterm]
    if { [$iterm isInputSignal] && [dict exists $sinks $name] } {
      lappend found [dict get $sinks $name]
    }
  }
  foreach child [tree_children $net] {
    lappend found {*}[sink_times [lindex $child 1] $sinks]
  }
  return $found
}

# Middle of a set of arrivals, between its 1st and 99th percentile, so that
# a stray register that no branch above it can move does not pull them
proc middle { times } {
  set times [lsort -real $times]
  set last  [expr { [llength $times] - 1 }]
  return [expr { ([lindex $times [expr { $last / 100 }]] + [lindex $times [expr { $last - $last / 100 }]]) / 2.0 }]
}

# Same cell one threshold voltage faster (-1) or slower (+1); NULL where
# there is none
proc flavour_step { master step } {
  set flavours {SL L R}
  if { ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem flavour] } {
    return NULL
  }
  set index [expr { [lsearch $flavours $flavour] + $step }]
  if { $index < 0 || $index >= [llength $flavours] } {
    return NULL
  }
  return [[ord::get_db] findMaster $stem[lindex $flavours $index]]
}

# -----------------------------------------------------------------------------
# Balance
# -----------------------------------------------------------------------------
# Top down, the middle of each branch's sinks is brought to the middle of
# all: a branch that is early takes its cell one flavour slower, one that
# is late one flavour faster, where that brings it closer. What a cell moved, its whole branch moved, so the branches
# below start from there. Each later pass starts again from the result and
# can move a cell one flavour further.
set ::wge_swaps [dict create]
proc balance_flavours { net sinks target shift } {
  global earlier_from later_from
  foreach child [tree_children $net] {
    lassign $child input child_net
    set times [sink_times $child_net $sinks]
    if { $times == {} } {
      continue
    }
    set inst   [$input getInst]
    set wanted [expr { $target - [middle $times] - $shift }]
    set moved  0.0
    set master NULL
    if { $wanted <= $earlier_from } {
      set master [flavour_step [$inst getMaster] -1]
    } elseif { $wanted >= $later_from } {
      set master [flavour_step [$inst getMaster] 1]
    }
    if { $master != "NULL" } {
      set output [output_iterm $inst]
      set start  [[$inst getMaster] getName]
      set before [pin_time $output]
      replace_cell [$inst getName] [$master getName]
      set change [expr { [pin_time $output] - $before }]
      if { abs($wanted - $change) < abs($wanted) } {
        set moved $change
        set name  [$inst getName]
        if { [dict exists $::wge_swaps $name] } {
          set start [lindex [dict get $::wge_swaps $name] 0]
        }
        dict set ::wge_swaps $name [list $start [$master getName]]
      } else {
        replace_cell [$inst getName] $start
      }
    }
    balance_flavours $child_net $sinks $target [expr { $shift + $moved }]
  }
}

set block     [ord::get_db_block]
set root_net  [[$block findBTerm clk] getNet]
set insertion [lane_insertion $::env(WGE_LANE_CLOCK_SLOW)]
foreach pass {1 2 3} {
  set sinks  [clock_sinks $insertion]
  set times  [lsort -real [dict values $sinks]]
  set low    [lindex $times 0]
  set high   [lindex $times end]
  set target [middle $times]
  utl::info FLW 961 [format "eco: clk sinks at %.1f to %.1f ps, mean %.1f ps (%s, less offsets, lanes by their insertion) before pass %d." \
    $low $high [expr { [tcl::mathop::+ {*}$times] / [llength $times] }] $::wge_corner $pass]
  balance_flavours $root_net $sinks $target 0.0
}

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------
set counts [dict create]
dict for {name swap} $::wge_swaps {
  if { [lindex $swap 0] != [lindex $swap 1] } {
    dict incr counts "[lindex $swap 0] to [lindex $swap 1]"
  }
}
dict for {kind count} $counts {
  utl::info FLW 962 "eco: $count cells $kind"
}
set times [dict values [clock_sinks $insertion]]
utl::info FLW 963 [format "eco: clk sinks at %.1f to %.1f ps, mean %.1f ps (%s, less offsets) after the balance." \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
  [expr { [tcl::mathop::+ {*}$times] / [llength $times] }] $::wge_corner]
