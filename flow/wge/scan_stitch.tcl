# =============================================================================
# scan_stitch.tcl    Threads the top's registers into the lanes' chains
# =============================================================================
#
# Sourced after global placement (POST_GLOBAL_PLACE_TCL), ahead of the
# placement repair, which then buffers the new nets. In the RTL, top chain k
# runs from scan_in[k] through lane k's four chains to scan_out[k]. Here the
# top's scan registers are cut into eight strips of equal count along x, and
# the strip nearest each lane goes between scan_in[k] and lane k's first
# chain. A strip climbs its left half and comes down its right half, so that
# it ends at the spine. Registers on rp_clk open the chain whose strip holds
# the register channel, and a lockup latch on rp_clk hands over to the clk
# registers. A synchroniser's second stage follows its first, so that the
# first stage drives nothing else. SDFH registers have only QN, so every
# stage inverts. The order goes to REPORTS_DIR/scan_chains.txt.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Clock port behind a register's clock pin, through gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 32 && $net != "NULL"} {incr step} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input != "NULL"} {
        set next $input
        break
      }
    }
    if {$next == "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc inst_x {inst} {
  return [lindex [$inst getLocation] 0]
}

proc inst_y {inst} {
  return [lindex [$inst getLocation] 1]
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Puts each synchroniser's second stage right after its first. Synthesis
# names a synchroniser's second stage after the output that it drives
# (sync_out) or keeps its own name (stage2), and appends the flop type.
proc second_stage_of {name names} {
  if {![regexp {^(.*)stage1(\$.*)?$} $name -> prefix suffix]} {
    return ""
  }
  foreach stem {stage2 sync_out} {
    set head "${prefix}${stem}"
    foreach candidate [dict keys $names] {
      if {[string equal -length [string length $head] $head $candidate]
          && [regexp {^(\$[^.]*)?$} [string range $candidate [string length $head] end]]} {
        return $candidate
      }
    }
  }
  return ""
}

proc pair_stages {order} {
  set result {}
  foreach inst $order {
    lappend result $inst
    set name [$inst getName]
    if {[dict exists $::wge_scan_followers $name]} {
      lappend result [dict get $::wge_scan_followers $name]
    }
  }
  return $result
}

# =============================================================================
# Registers by clock
# =============================================================================

set core_registers {}
set port_registers {}
set port_clock_net "NULL"
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set port [clock_port $clock_pin]
  if {$port == "clk"} {
    lappend core_registers $inst
  } elseif {$port == "rp_clk"} {
    lappend port_registers $inst
    set port_clock_net [$clock_pin getNet]
  } else {
    utl::error FLW 980 "wge scan: [$inst getName] is clocked from '$port'"
  }
}

# Each synchroniser's second stage is taken out of the strips and follows
# its first stage wherever that lies
set all_names [dict create]
foreach inst [concat $core_registers $port_registers] {
  dict set all_names [$inst getName] $inst
}
set ::wge_scan_followers [dict create]
set seconds [dict create]
dict for {name inst} $all_names {
  if {![string match *stage1* $name]} {
    continue
  }
  set second [second_stage_of $name $all_names]
  if {$second == ""} {
    utl::error FLW 982 "wge scan: no second stage found for $name"
  }
  set second_inst [dict get $all_names $second]
  if {[clock_port [$inst findITerm CLK]] != [clock_port [$second_inst findITerm CLK]]} {
    utl::error FLW 983 "wge scan: $name and $second are on different clocks"
  }
  dict set ::wge_scan_followers $name $second_inst
  dict set seconds $second 1
  utl::info FLW 984 "wge scan: $second follows $name"
}
foreach list_name {core_registers port_registers} {
  set kept {}
  foreach inst [set $list_name] {
    if {![dict exists $seconds [$inst getName]]} {
      lappend kept $inst
    }
  }
  set $list_name $kept
}

# Lanes ordered by the centre of their foot along x
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "wge_lane"} {
    lappend lanes $inst
  }
}
set lanes [lsort -command {apply {{a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  expr {([$box_a xMin] + [$box_a xMax]) - ([$box_b xMin] + [$box_b xMax])}}}} $lanes]

# =============================================================================
# Chains
# =============================================================================

set chain_count [llength $lanes]
set by_x [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $core_registers]
set per_chain [expr {double([llength $by_x]) / $chain_count}]

# The rp_clk registers join the strip that holds their centre
set port_x 0.0
foreach inst $port_registers {
  set port_x [expr {$port_x + [inst_x $inst]}]
}
set port_x [expr {[llength $port_registers] > 0 ? $port_x / [llength $port_registers] : 0}]

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set strip 0} {$strip < $chain_count} {incr strip} {
  set lane  [lindex $lanes $strip]
  set chain [regsub {^.*?([0-9]+)$} [$lane getName] {\1}]

  set first [expr {int(round($strip * $per_chain))}]
  set last  [expr {int(round(($strip + 1) * $per_chain)) - 1}]
  set members [lrange $by_x $first $last]
  set half  [expr {[llength $members] / 2}]
  set up    [lsort -command {apply {{a b} {expr {[inst_y $a] - [inst_y $b]}}}} \
               [lrange $members 0 [expr {$half - 1}]]]
  set down  [lsort -command {apply {{a b} {expr {[inst_y $b] - [inst_y $a]}}}} \
               [lrange $members $half end]]
  set order [pair_stages [concat $up $down]]

  set strip_x0 [inst_x [lindex $members 0]]
  set strip_x1 [inst_x [lindex $members end]]
  set lead {}
  if {[llength $port_registers] > 0 && $port_x >= $strip_x0 && $port_x <= $strip_x1} {
    set lead [pair_stages [lsort -command {apply {{a b} {expr {[inst_y $b] - [inst_y $a]}}}} $port_registers]]
    set port_registers {}
  } elseif {[llength $port_registers] > 0 && $strip == $chain_count - 1} {
    set lead [pair_stages $port_registers]
    set port_registers {}
  }

  # Stitch: scan_in[k], the rp_clk registers and their lockup latch, the clk
  # registers, then lane k's first chain. The chain starts from the net at
  # the lane's scan input, which is the port's net or that of its input
  # buffer.
  set lane_in  [$lane findITerm "scan_in\[0\]"]
  set previous [$lane_in getNet]
  $lane_in disconnect
  foreach inst $lead {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $block $inst]
  }
  if {[llength $lead] > 0} {
    set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] "wge_scan_lockup_$chain"]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect $port_clock_net
    set previous [odb::dbNet_create $block "wge_scan_lockup_${chain}_q"]
    [$latch findITerm Q] connect $previous
    set location [[lindex $lead end] getLocation]
    $latch setLocation {*}$location
    $latch setPlacementStatus PLACED
  }
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $block $inst]
  }
  $lane_in connect $previous

  puts $report "chain $chain: scan_in\[$chain\], [llength $lead] rp_clk and [llength $order] clk registers, [$lane getName]"
  foreach inst [concat $lead $order] {
    puts $report "  [$inst getName]"
  }
  utl::info FLW 981 "wge scan: chain $chain has [llength $lead] rp_clk and [llength $order] clk registers before [$lane getName]"
}
close $report
