# ============================================================================
# scan_reorder.tcl    Reorders scan chains by clock gate after the tree
# ============================================================================
# Sourced once the clock tree is built (POST_CTS_TCL), ahead of hold repair.
# The stitchers order each chain by location only, so that after the tree
# many of its hops cross from one gated branch to another and need hold
# buffers. Each chain is traced from its scan input port and cut into
# segments at every stage that is not a plain scan register (ports, lockup
# latches, a lane's scan pins). The registers of a segment are then sorted
# by the clock gate above them, the groups in the mean position of their
# members in the old order, and within a group in the old order, which
# keeps the chain along its old path. A segment's ends stay where they are.

set block [ord::get_db_block]

set ::scan_reorder_in_port  [expr { [info exists ::env(SCAN_IN_PORT)] ? $::env(SCAN_IN_PORT) : "scan_in" }]
set ::scan_reorder_out_port [expr { [info exists ::env(SCAN_OUT_PORT)] ? $::env(SCAN_OUT_PORT) : "scan_out" }]
set ::scan_reorder_end_exclude [expr { [info exists ::env(SCAN_END_EXCLUDE)] ? $::env(SCAN_END_EXCLUDE) : "*stage1*" }]

proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc scan_single_input { inst } {
  set found NULL
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      if { $found != "NULL" } {
        return NULL
      }
      set found $iterm
    }
  }
  return $found
}

proc scan_output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Serial successors
# ----------------------------------------------------------------------------
# Next scan input from a net, through buffers and inverters: the SI pin of
# a scan register, the D pin of a lockup latch, a lane's scan_in pin or a
# scan_out port. Each result is {kind object term buffers}, where buffers
# lists the buffers passed on the way.
proc scan_successors { net buffers depth } {
  set found {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT"
         && [regexp "^$::scan_reorder_out_port\\\[\[0-9\]+\\\]\$" [$bterm getName]] } {
      lappend found [list port $bterm $bterm $buffers]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set pin    [[$iterm getMTerm] getName]
    if { [string match SDF* [$master getName]] && $pin == "SI" } {
      lappend found [list register $inst $iterm $buffers]
    } elseif { [regexp {^(DLL|DHL)} [$master getName]] && $pin == "D" } {
      lappend found [list latch $inst $iterm $buffers]
    } elseif { [$master isBlock] && [regexp "^$::scan_reorder_in_port\\\[\[0-9\]+\\\]\$" $pin] } {
      lappend found [list lane $inst $iterm $buffers]
    } elseif { $depth < 32 && [regexp {^(BUF|HB|INV)} [$master getName]] } {
      set output [scan_output_net $inst]
      if { $output != "NULL" } {
        lappend found {*}[scan_successors $output [concat $buffers [list $inst]] [expr { $depth + 1 }]]
      }
    }
  }
  return $found
}

# Stages of one chain, each {kind object input_term output_net}, from its
# input port to its output port. Buffers passed go to ::scan_reorder_buffers.
proc scan_trace { block index } {
  set bterm [$block findBTerm "$::scan_reorder_in_port\[$index\]"]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    utl::error FLW 970 "Scan reorder: no net on $::scan_reorder_in_port\[$index\]."
  }
  set net    [$bterm getNet]
  set stages [list [list port $bterm $bterm $net]]
  set seen   [dict create]
  while { 1 } {
    set next [scan_successors $net {} 0]
    if { [llength $next] != 1 } {
      utl::error FLW 971 "Scan reorder: chain $index reaches [llength $next] scan inputs from net [$net getName]."
    }
    lassign [lindex $next 0] kind object term buffers
    switch $kind {
      port {
        # The buffer that drives the output port stays, and the chain's new
        # last register drives its input: sign-off wants a buffer at every
        # port (lane-route-5 lost those of scan_out[0] and scan_out[3]).
        if { [llength $buffers] > 0 } {
          set term    [scan_single_input [lindex $buffers end]]
          set buffers [lrange $buffers 0 end-1]
        }
        lappend ::scan_reorder_buffers {*}$buffers
        lappend stages [list port $object $term NULL]
        return $stages
      }
      register -
      latch {
        lappend ::scan_reorder_buffers {*}$buffers
        set net [scan_output_net $object]
        set key [$object getName]
      }
      lane {
        lappend ::scan_reorder_buffers {*}$buffers
        regexp {\[([0-9]+)\]} [[$term getMTerm] getName] -> pin_index
        set net [[$object findITerm "$::scan_reorder_out_port\[$pin_index\]"] getNet]
        set key "[$object getName]/[[$term getMTerm] getName]"
      }
    }
    if { [dict exists $seen $key] } {
      utl::error FLW 972 "Scan reorder: chain $index loops at $key."
    }
    dict set seen $key 1
    if { $net == "NULL" } {
      utl::error FLW 973 "Scan reorder: chain $index has an open output at $key."
    }
    lappend stages [list $kind $object $term $net]
  }
}

# ----------------------------------------------------------------------------
# Clock-gate group of a register
# ----------------------------------------------------------------------------
# The first clock gate above the CLK pin, through clock buffers and
# inverters. An ungated register belongs to its clock port; any other
# driver (a divider register, for example) starts a group of its own.
proc scan_clock_group { inst } {
  set net [[$inst findITerm CLK] getNet]
  set path {}
  set group "unclocked"
  for { set step 0 } { $step < 64 && $net != "NULL" } { incr step } {
    set name [$net getName]
    if { [dict exists $::scan_reorder_group_cache $name] } {
      set group [dict get $::scan_reorder_group_cache $name]
      break
    }
    lappend path $name
    if { [llength [$net getBTerms]] > 0 } {
      set group [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [scan_driver $net]
    if { $driver == "NULL" } {
      set group "undriven"
      break
    }
    set driver_inst [$driver getInst]
    set master      [[$driver_inst getMaster] getName]
    if { ![regexp {^(BUF|INV|HB)} $master] } {
      set group [$driver_inst getName]
      break
    }
    set input [scan_single_input $driver_inst]
    set net [expr { $input == "NULL" ? "NULL" : [$input getNet] }]
  }
  foreach name $path {
    dict set ::scan_reorder_group_cache $name $group
  }
  return $group
}

# Clock port at the root, through gates as well
proc scan_clock_root { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set step 0 } { $step < 64 && $net != "NULL" } { incr step } {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [scan_driver $net]
    if { $driver == "NULL" } {
      return ""
    }
    set next NULL
    foreach pin { CLK A } {
      set next [[$driver getInst] findITerm $pin]
      if { $next != "NULL" } {
        break
      }
    }
    if { $next == "NULL" } {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Hops between registers of different groups
proc scan_crossings { names } {
  set count 0
  for { set k 1 } { $k < [llength $names] } { incr k } {
    set before [lindex $names [expr { $k - 1 }]]
    set after  [lindex $names $k]
    if { [dict exists $::scan_reorder_group $before] && [dict exists $::scan_reorder_group $after]
         && [dict get $::scan_reorder_group $before] != [dict get $::scan_reorder_group $after] } {
      incr count
    }
  }
  return $count
}

proc scan_stage_name { stage } {
  lassign $stage kind object term
  if { $kind == "lane" } {
    return "[$object getName]/[[$term getMTerm] getName]"
  }
  return [$object getName]
}

proc scan_end_excluded { name } {
  foreach pattern $::scan_reorder_end_exclude {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Chains as they are
# ----------------------------------------------------------------------------
set ::scan_reorder_buffers     {}
set ::scan_reorder_group_cache [dict create]
set ::scan_reorder_group       [dict create]

set chain_indices {}
foreach bterm [$block getBTerms] {
  if { [regexp "^$::scan_reorder_in_port\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> index] } {
    lappend chain_indices $index
  }
}
set chain_indices [lsort -integer $chain_indices]
if { [llength $chain_indices] == 0 } {
  utl::error FLW 974 "Scan reorder: no $::scan_reorder_in_port ports."
}

set old_chains [dict create]
set old_members [dict create]
foreach index $chain_indices {
  set stages [scan_trace $block $index]
  dict set old_chains $index $stages
  foreach stage $stages {
    lassign $stage kind object
    if { $kind == "register" } {
      dict set ::scan_reorder_group [$object getName] [scan_clock_group $object]
      dict set old_members [$object getName] $index
    }
  }
}

set scan_registers [dict create]
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    dict set scan_registers [$inst getName] $inst
  }
}
set loose [expr { [dict size $scan_registers] - [dict size $old_members] }]

# Second stage of each synchroniser: synthesis names it after the output
# that it drives (sync_out) or keeps its own name (stage2), and appends
# the flop type.
set second_stage [dict create]
dict for {name inst} $scan_registers {
  if { ![regexp {^(.*)stage1(\$.*)?$} $name -> prefix] } {
    continue
  }
  foreach stem { stage2 sync_out } {
    set head "${prefix}${stem}"
    foreach candidate [dict keys $scan_registers] {
      if { [string equal -length [string length $head] $head $candidate]
           && [regexp {^(\$[^.]*)?$} [string range $candidate [string length $head] end]] } {
        dict set second_stage $name $candidate
      }
    }
  }
}

# ----------------------------------------------------------------------------
# New order, segment by segment
# ----------------------------------------------------------------------------
set total_before 0
set total_after  0
set rewired      0
set new_orders   [dict create]
foreach index $chain_indices {
  set stages [dict get $old_chains $index]
  set names  {}
  foreach stage $stages {
    lappend names [scan_stage_name $stage]
  }
  set crossings_before [scan_crossings $names]

  set new_stages {}
  set segment    {}
  foreach stage $stages {
    if { [lindex $stage 0] == "register" } {
      lappend segment $stage
      continue
    }

    # Units: a synchroniser's second stage rides on its first
    set by_name [dict create]
    foreach member $segment {
      dict set by_name [[lindex $member 1] getName] $member
    }
    set riders [dict create]
    foreach member $segment {
      set name [[lindex $member 1] getName]
      if { [dict exists $second_stage $name] } {
        set second [dict get $second_stage $name]
        if { [dict exists $by_name $second] } {
          dict set riders $second $name
        } else {
          utl::warn FLW 975 "Scan reorder: $name and its second stage $second lie in different segments."
        }
      }
    }
    set units {}
    set position 0
    foreach member $segment {
      set name [[lindex $member 1] getName]
      if { [dict exists $riders $name] } {
        continue
      }
      set unit [list $member]
      if { [dict exists $second_stage $name] && [dict exists $riders [dict get $second_stage $name]] } {
        lappend unit [dict get $by_name [dict get $second_stage $name]]
      }
      lappend units [list [dict get $::scan_reorder_group $name] $position $unit]
      incr position
    }

    # Groups by the mean old position of their units, then by first unit
    set sums   [dict create]
    set counts [dict create]
    set firsts [dict create]
    foreach entry $units {
      lassign $entry group position
      dict incr counts $group
      dict set sums $group [expr { [dict exists $sums $group] ? [dict get $sums $group] + $position : $position }]
      if { ![dict exists $firsts $group] } {
        dict set firsts $group $position
      }
    }
    set keyed {}
    foreach entry $units {
      lassign $entry group position unit
      set rank [expr { double([dict get $sums $group]) / [dict get $counts $group] }]
      lappend keyed [list $rank [dict get $firsts $group] $position $unit]
    }
    set keyed [lsort -real -index 0 [lsort -integer -index 1 $keyed]]

    # A segment must not end on a synchroniser's first stage
    set tail [llength $keyed]
    while { $tail > 1 } {
      set last_unit [lindex $keyed [expr { $tail - 1 }] 3]
      if { [llength $last_unit] > 1 || ![scan_end_excluded [[lindex $last_unit 0 1] getName]] } {
        break
      }
      incr tail -1
    }
    if { $tail < [llength $keyed] } {
      set keyed [concat [lrange $keyed 0 [expr { $tail - 2 }]] [lrange $keyed $tail end] \
                        [list [lindex $keyed [expr { $tail - 1 }]]]]
    }
    foreach entry $keyed {
      lappend new_stages {*}[lindex $entry 3]
    }
    lappend new_stages $stage
    set segment {}
  }

  # Reconnect every scan input whose source changes
  set old_source [dict create]
  for { set k 1 } { $k < [llength $names] } { incr k } {
    dict set old_source [lindex $names $k] [lindex $names [expr { $k - 1 }]]
  }
  set previous_net  NULL
  set previous_name ""
  foreach stage $new_stages {
    lassign $stage kind object term output_net
    set name [scan_stage_name $stage]
    if { $previous_name != "" && [dict get $old_source $name] != $previous_name } {
      $term disconnect
      $term connect $previous_net
      incr rewired
    }
    set previous_net  $output_net
    set previous_name $name
  }

  set new_names {}
  foreach stage $new_stages {
    lappend new_names [scan_stage_name $stage]
  }
  set crossings_after [scan_crossings $new_names]
  dict set new_orders $index $new_names
  incr total_before $crossings_before
  incr total_after  $crossings_after

  set registers 0
  set groups [dict create]
  foreach name $names {
    if { [dict exists $::scan_reorder_group $name] } {
      incr registers
      dict set groups [dict get $::scan_reorder_group $name] 1
    }
  }
  utl::info FLW 977 [format "Scan chain %d: %d registers in %d clock-gate groups, %d hops across groups before, %d after." \
    $index $registers [dict size $groups] $crossings_before $crossings_after]
}

# ----------------------------------------------------------------------------
# Buffers left without loads
# ----------------------------------------------------------------------------
# Buffers that placement repair put on the old serial nets now drive
# nothing; the hold repair that follows buffers the new hops.
set removed 0
set changed 1
while { $changed } {
  set changed 0
  set kept {}
  foreach inst [lsort -unique $::scan_reorder_buffers] {
    set output [scan_output_net $inst]
    if { $output != "NULL" && ([llength [$output getBTerms]] > 0 || [llength [$output getITerms]] > 1) } {
      lappend kept $inst
      continue
    }
    odb::dbInst_destroy $inst
    if { $output != "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0 } {
      odb::dbNet_destroy $output
    }
    incr removed
    set changed 1
  }
  set ::scan_reorder_buffers $kept
}

# ----------------------------------------------------------------------------
# Check and record
# ----------------------------------------------------------------------------
# Each chain is traced again and must follow the new order from port to
# port, with every scan register on it that was on a chain before.
set ::scan_reorder_buffers {}
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach index $chain_indices {
  set stages [scan_trace $block $index]
  set names {}
  foreach stage $stages {
    lappend names [scan_stage_name $stage]
  }
  if { $names != [dict get $new_orders $index] } {
    utl::error FLW 978 "Scan reorder: chain $index does not trace in its new order."
  }
  if { [lindex $names end] != "$::scan_reorder_out_port\[$index\]" } {
    utl::error FLW 978 "Scan reorder: chain $index ends at [lindex $names end]."
  }

  set registers {}
  set lanes {}
  set by_clock [dict create rp_clk 0 clk 0]
  foreach stage $stages {
    lassign $stage kind object
    if { $kind == "register" } {
      lappend registers [$object getName]
      dict incr by_clock [scan_clock_root $object]
    } elseif { $kind == "lane" && [$object getName] ni $lanes } {
      lappend lanes [$object getName]
    }
  }
  if { [llength $lanes] == 0 } {
    puts $report "chain $index [llength $registers] $::scan_reorder_in_port\[$index\] $::scan_reorder_out_port\[$index\]"
  } else {
    puts $report "chain $index: $::scan_reorder_in_port\[$index\], [dict get $by_clock rp_clk] rp_clk and\
      [dict get $by_clock clk] clk registers, [join $lanes {, }]"
  }
  foreach name $registers {
    puts $report "  $name"
  }
}
close $report

set floating 0
dict for {name inst} $scan_registers {
  if { [[$inst findITerm SI] getNet] == "NULL" } {
    incr floating
  }
}
if { $floating > 0 } {
  utl::error FLW 979 "Scan reorder: $floating scan inputs left floating."
}
utl::info FLW 977 [format "Scan reorder: %d hops across clock-gate groups before, %d after;\
  %d scan inputs reconnected, %d serial buffers removed, %d scan registers on no chain." \
  $total_before $total_after $rewired $removed $loose]
