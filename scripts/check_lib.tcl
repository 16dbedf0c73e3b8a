# ============================================================================
# check_lib.tcl    Verdicts and layout queries shared by the checks
# ============================================================================
# Sourced by the project's OpenROAD and OpenSTA checks. Every judged item
# prints one line starting with PASS or FAIL; finish prints the count and
# exits 1 if any item failed.

set check_passed 0
set check_failed 0

proc judge {name ok text} {
  if {$ok} {
    incr ::check_passed
    set word PASS
  } else {
    incr ::check_failed
    set word FAIL
  }
  puts [format "%-5s %-20s %s" $word $name $text]
}

proc note {name text} {
  puts [format "%-5s %-20s %s" NOTE $name $text]
}

proc finish {title} {
  puts "$title: $::check_passed passed, $::check_failed failed"
  exit [expr {$::check_failed > 0 ? 1 : 0}]
}

# A check that cannot run fails
proc cannot_run {title text} {
  judge inputs 0 $text
  finish $title
}

proc required_env {title name} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    cannot_run $title "$name is not set"
  }
  return $::env($name)
}

proc required_file {title path} {
  if {![file readable $path]} {
    cannot_run $title "no file $path"
  }
  return $path
}

# ============================================================================
# Geometry in um
# ============================================================================

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Positive overlap of two boxes {x0 y0 x1 y1}; touching edges do not count
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {min($ax1, $bx1) - max($ax0, $bx0) > 1e-6 && min($ay1, $by1) - max($ay0, $by0) > 1e-6}]
}

# A box of a master in the block, for the orientations that the flows use
proc placed_box {inst box} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  lassign $box mx0 my0 mx1 my1
  set width  [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  switch [$inst getOrient] {
    R0   { return [list [expr {$x0 + $mx0}] [expr {$y0 + $my0}] [expr {$x0 + $mx1}] [expr {$y0 + $my1}]] }
    MX   { return [list [expr {$x0 + $mx0}] [expr {$y1 - $my1}] [expr {$x0 + $mx1}] [expr {$y1 - $my0}]] }
    MY   { return [list [expr {$x1 - $mx1}] [expr {$y0 + $my0}] [expr {$x1 - $mx0}] [expr {$y0 + $my1}]] }
    R180 { return [list [expr {$x1 - $mx1}] [expr {$y1 - $my1}] [expr {$x1 - $mx0}] [expr {$y1 - $my0}]] }
  }
  error "[$inst getName] has orientation [$inst getOrient], which the checks do not read"
}

# True when the boxes together cover the whole target box
proc covers {boxes target} {
  lassign $target tx0 ty0 tx1 ty1
  set xs [list $tx0 $tx1]
  foreach box $boxes {
    foreach x [list [lindex $box 0] [lindex $box 2]] {
      if {$x > $tx0 && $x < $tx1} {
        lappend xs $x
      }
    }
  }
  set xs [lsort -real -unique $xs]

  # Each slab between two box edges must be covered from bottom to top
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set middle [expr {($left + $right) / 2.0}]
    set spans {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $middle && $x1 >= $middle} {
        lappend spans [list $y0 $y1]
      }
    }
    set reach $ty0
    foreach span [lsort -real -index 0 $spans] {
      if {[lindex $span 0] > $reach + 1e-6} {
        break
      }
      set reach [expr {max($reach, [lindex $span 1])}]
    }
    if {$reach < $ty1 - 1e-6} {
      return 0
    }
  }
  return 1
}

# ============================================================================
# Lane channels of the top
# ============================================================================
# Lanes are grouped into the arm above and the arm below the notch's top
# edge (H/2) and sorted by x. Each gap between neighbours of an arm is a
# plain channel, or the register channel if a non-lane macro (the sensor)
# lies in it. Returns {kind name width x0 x1} for each channel, then the hub
# column and the spine.
proc lane_channels {block} {
  set die       [box_um [$block getDieArea]]
  set half      [expr {[lindex $die 3] / 2.0}]
  set notch_x   [expr {[lindex $die 2] / 3.0}]
  set arms      [dict create top {} bottom {}]
  set others    {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [box_um [$inst getBBox]]
    if {[[$inst getMaster] getName] != "wge_lane"} {
      lappend others $box
    } elseif {[lindex $box 1] >= $half - 1e-6} {
      dict lappend arms top [list [$inst getName] {*}$box]
    } else {
      dict lappend arms bottom [list [$inst getName] {*}$box]
    }
  }

  set channels {}
  dict for {arm lanes} $arms {
    set lanes [lsort -real -index 1 $lanes]
    foreach left [lrange $lanes 0 end-1] right [lrange $lanes 1 end] {
      set gap [list [lindex $left 3] [expr {max([lindex $left 2], [lindex $right 2])}] \
                    [lindex $right 1] [expr {min([lindex $left 4], [lindex $right 4])}]]
      set kind plain
      foreach other $others {
        if {[overlaps $gap $other]} {
          set kind register
        }
      }
      lappend channels [list $kind "[lindex $left 0]-[lindex $right 0]" \
        [expr {[lindex $right 1] - [lindex $left 3]}] [lindex $left 3] [lindex $right 1]]
    }
  }

  # Hub: from the notch's right edge to the first lane of the bottom arm
  set bottom [lsort -real -index 1 [dict get $arms bottom]]
  set top    [dict get $arms top]
  if {[llength $bottom] > 0} {
    lappend channels [list hub "notch-[lindex $bottom 0 0]" \
      [expr {[lindex $bottom 0 1] - $notch_x}] $notch_x [lindex $bottom 0 1]]
  }

  # Spine: from the bottom arm's lanes (or the notch) up to the top arm's
  if {[llength $top] > 0} {
    set top_floor [tcl::mathfunc::min {*}[lmap lane $top {lindex $lane 2}]]
    set floor $half
    if {[llength $bottom] > 0} {
      set floor [tcl::mathfunc::max {*}[lmap lane $bottom {lindex $lane 4}]]
    }
    lappend channels [list spine "beside the bottom arm" [expr {$top_floor - $floor}] $floor $top_floor]
    lappend channels [list spine "above the notch" [expr {$top_floor - $half}] $half $top_floor]
  }
  return $channels
}

# ============================================================================
# Scan chains
# ============================================================================
# Follows a chain from a net to the next scan input: the SI pin of a scan
# register, the scan_in pin of a lane, or a scan_out port. Buffers,
# inverters and lockup latches on the way are followed; a lockup latch
# passes the bit within the cycle, so it adds no stage. Returns {kind object pin inversions}
# for each scan input reached: none at a dead end, several at a fork.
proc is_scan_register {master} {
  return [string match SDF* [$master getName]]
}

proc chain_successors {net inversions depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "OUTPUT" && [regexp {^scan_out\[[0-9]+\]$} [$bterm getName]]} {
      lappend found [list port $bterm [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set pin    [[$iterm getMTerm] getName]
    if {[is_scan_register $master] && $pin == "SI"} {
      lappend found [list register $inst $pin $inversions]
    } elseif {[$master isBlock] && [regexp {^scan_in\[[0-9]+\]$} $pin]} {
      lappend found [list block $inst $pin $inversions]
    } elseif {$depth < 32 && [regexp {^(BUF|HB|INV|DLL|DHL)} [$master getName] -> kind]} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] != "NULL"} {
          set flip [expr {$kind == "INV" || [[$term getMTerm] getName] == "QN"}]
          lappend found {*}[chain_successors [$term getNet] [expr {$inversions + $flip}] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# Traces one chain from an input port. block_chains gives, for a hardened
# block, {master {pin_index {registers inversions}}} of its own chains; a
# block missing from it counts as a segment of unknown length. Returns
# {status registers inversions end stages}, where stages lists the register
# names and block segments in order. A block's chain k is taken to run from
# its scan_in[k] to its scan_out[k], as the block's own check holds it.
proc trace_chain {block in_port {block_chains {}}} {
  set bterm [$block findBTerm $in_port]
  if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
    return [list "no net on $in_port" 0 0 "" {}]
  }
  set net        [$bterm getNet]
  set registers  0
  set inversions 0
  set stages     {}
  set seen       [dict create]
  while {1} {
    set next [chain_successors $net 0 0]
    if {[llength $next] == 0} {
      return [list "dead end after [llength $stages] stages at net [$net getName]" \
                $registers $inversions "" $stages]
    }
    if {[llength $next] > 1} {
      return [list "fork at net [$net getName] to [llength $next] scan inputs" \
                $registers $inversions "" $stages]
    }
    lassign [lindex $next 0] kind object pin flips
    set inversions [expr {$inversions + $flips}]
    switch $kind {
      port {
        return [list ok $registers $inversions $pin $stages]
      }
      register {
        set name [$object getName]
        if {[dict exists $seen $name]} {
          return [list "loop at $name" $registers $inversions "" $stages]
        }
        dict set seen $name 1
        lappend stages $name
        incr registers
        # The scan registers of the kit have only QN: each one inverts
        set output NULL
        foreach term [$object getITerms] {
          if {[$term isOutputSignal]} {
            set output $term
          }
        }
        if {$output == "NULL"} {
          return [list "no output on $name" $registers $inversions "" $stages]
        }
        if {[[$output getMTerm] getName] == "QN"} {
          incr inversions
        }
        set net [$output getNet]
      }
      block {
        regexp {\[([0-9]+)\]} $pin -> index
        set master [[$object getMaster] getName]
        set key "[$object getName]/$pin"
        if {[dict exists $seen $key]} {
          return [list "loop at $key" $registers $inversions "" $stages]
        }
        dict set seen $key 1
        if {[dict exists $block_chains $master $index]} {
          lassign [dict get $block_chains $master $index] count flips
          lappend stages "$key ($count registers)"
          incr registers $count
          incr inversions $flips
        } else {
          lappend stages "$key (not counted)"
        }
        set net [[$object findITerm "scan_out\[$index\]"] getNet]
      }
    }
    if {$net == "NULL"} {
      return [list "open output after [lindex $stages end]" $registers $inversions "" $stages]
    }
  }
}

# Scan registers of the block (not of its hardened blocks)
proc scan_registers {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[is_scan_register [$inst getMaster]]} {
      lappend found $inst
    }
  }
  return $found
}
