# ============================================================================
# scan_stitch.tcl    Stitches the scan registers into chains by location
# ============================================================================
# Sourced after global placement, before the placement repair buffers the
# new nets. The block is cut into SCAN_CHAINS vertical strips of equal
# register count; each chain climbs the left half of its strip and comes
# back down the right half, so that it starts and ends near the south edge
# where the scan ports are. Chain k runs from SCAN_IN_PORT[k] to
# SCAN_OUT_PORT[k]. SDFH registers have only QN, so every stage inverts.
# The order is written to REPORTS_DIR/scan_chains.txt for the shift test.

set block [ord::get_db_block]

proc net_of_bterm { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 930 "No port $name."
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net { block inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc is_excluded { inst patterns } {
  foreach pattern $patterns {
    if { [string match $pattern [$inst getName]] } {
      return 1
    }
  }
  return 0
}

proc inst_x { inst } {
  return [lindex [$inst getLocation] 0]
}

proc inst_y { inst } {
  return [lindex [$inst getLocation] 1]
}

# ----------------------------------------------------------------------------
# Registers by location
# ----------------------------------------------------------------------------
set registers {}
foreach inst [$block getInsts] {
  if { [regexp {^SDF} [[$inst getMaster] getName]] } {
    lappend registers $inst
  }
}
set chain_count $::env(SCAN_CHAINS)
if { [llength $registers] < 2 * $chain_count } {
  utl::error FLW 931 "Only [llength $registers] scan registers for $chain_count chains."
}

# A chain must not end on the first stage of a synchroniser.
set end_exclude [expr { [info exists ::env(SCAN_END_EXCLUDE)] ? $::env(SCAN_END_EXCLUDE) : {} }]

set by_x [lsort -command { apply { { a b } { expr { [inst_x $a] - [inst_x $b] } } } } $registers]
set per_chain [expr { double([llength $by_x]) / $chain_count }]

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set first [expr { int(round($chain * $per_chain)) }]
  set last  [expr { int(round(($chain + 1) * $per_chain)) - 1 }]
  set strip [lrange $by_x $first $last]
  set half  [expr { [llength $strip] / 2 }]
  set up    [lsort -command { apply { { a b } { expr { [inst_y $a] - [inst_y $b] } } } } \
               [lrange $strip 0 [expr { $half - 1 }]]]
  set down  [lsort -command { apply { { a b } { expr { [inst_y $b] - [inst_y $a] } } } } \
               [lrange $strip $half end]]
  set order [concat $up $down]

  set tail [llength $order]
  while { $tail > 1 && [is_excluded [lindex $order [expr { $tail - 1 }]] $end_exclude] } {
    incr tail -1
  }
  if { $tail < [llength $order] } {
    set order [concat [lrange $order 0 [expr { $tail - 2 }]] [lrange $order $tail end] \
                      [list [lindex $order [expr { $tail - 1 }]]]]
  }

  # Stitch
  set previous [net_of_bterm $block "$::env(SCAN_IN_PORT)\[$chain\]"]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $block $inst]
  }

  # The output port leaves its tie and takes the chain's last register.
  set out_bterm [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
  set old_net [$out_bterm getNet]
  $out_bterm disconnect
  $out_bterm connect $previous
  if { $old_net != "NULL" && [llength [$old_net getBTerms]] == 0 } {
    set loads 0
    set ties {}
    foreach iterm [$old_net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads == 0 } {
      odb::dbNet_destroy $old_net
      foreach tie $ties {
        if { [regexp {^TIE} [[$tie getMaster] getName]] } {
          odb::dbInst_destroy $tie
        }
      }
    }
  }

  puts $report "chain $chain [llength $order] $::env(SCAN_IN_PORT)\[$chain\] $::env(SCAN_OUT_PORT)\[$chain\]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  utl::info FLW 932 "Scan chain $chain: [llength $order] registers."
}
close $report
