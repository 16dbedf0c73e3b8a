# =============================================================================
# clock_tree.tcl    Clock tree procedures shared by the tree and ECO stages
# =============================================================================
# Sourced by cts_balance.tcl and eco_clock.tcl. The procedures read
# ::wge_corner, the corner that the tree is balanced at.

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
# intended offset, in ps, with the parasitics now in place
proc register_arrivals { } {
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

# Mean clock arrival at the lane's registers behind its clk pin, written
# beside the lane's slow view from its extracted parasitics
# (flow/common/abstract.tcl)
proc lane_insertion { clock_file } {
  if { ![file exists $clock_file] } {
    utl::error FLW 941 "No lane clock arrival file $clock_file."
  }
  set stream [open $clock_file]
  set text   [read $stream]
  close $stream
  if { ![regexp {mean_arrival_ps\s+([-0-9.eE]+)} $text -> mean] } {
    utl::error FLW 942 "No mean arrival in $clock_file."
  }
  return $mean
}
