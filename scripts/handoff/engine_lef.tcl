# ============================================================================
# engine_lef.tcl    LEF abstract of the engine with its notch
# ============================================================================
# openroad -exit, with the environment:
#   LEF_ODB    the engine's final database
#   LEF_BUMPS  its bump list (net, centre x, centre y in um)
#   LEF_OUT    the LEF to write
#   LEF_PINS   the pin list to write, by edge
# write_abstract_lef covers the whole bounding box, notch included, and
# gives the core supplies only the ends of their straps at the die edge.
# Here the obstructions follow the L, and each supply pin is the top metal
# under its bump pads.

source [file join [file dirname [info script]] .. check_lib.tcl]

set title "engine_lef"
set odb   [required_file $title [required_env $title LEF_ODB]]
set bumps [required_file $title [required_env $title LEF_BUMPS]]
set out   [required_env $title LEF_OUT]
set pins  [required_env $title LEF_PINS]

read_db $odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set design [$block getName]

proc um_text {value} {
  return [format "%.3f" [expr {double($value) / $::dbu}]]
}

proc rect_text {x0 y0 x1 y1} {
  return "RECT [um_text $x0] [um_text $y0] [um_text $x1] [um_text $y1] ;"
}

# ============================================================================
# Outline and notch
# ============================================================================
# The notch is the hard blockage at the die origin, which the floorplan
# obstructs on every layer.

set die [$block getDieArea]
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] == [$die xMin] && [$box yMin] == [$die yMin]} {
    set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$notch == {}} {
  cannot_run $title "no hard blockage at the die origin to take as the notch"
}
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
set die_x1 [$die xMax]
set die_y1 [$die yMax]
note outline "[um_text $die_x1] x [um_text $die_y1] um, notch [um_text $notch_x1] x [um_text $notch_y1] um at the origin"

# The L as two rectangles: the arm above the notch and the part beside it
set l_shape [list \
  [list 0 $notch_y1 $die_x1 $die_y1] \
  [list $notch_x1 0 $die_x1 $notch_y1]]

proc in_l {x0 y0 x1 y1} {
  return [expr {!($x0 < $::notch_x1 && $y0 < $::notch_y1)}]
}

# ============================================================================
# Supply pins under the bump pads
# ============================================================================

set pad_half [expr {8 * $dbu}]
set pads [dict create]
set stream [open $bumps r]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s*$} $line -> net x y]} {
    dict lappend pads $net [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
}
close $stream

set supply_shapes [dict create]
foreach net [dict keys $pads] {
  set db_net [$block findNet $net]
  if {$db_net == "NULL"} {
    cannot_run $title "bump net $net is not in $design"
  }
  set boxes {}
  foreach swire [$db_net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] != "M9"} {
        continue
      }
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set shapes {}
  foreach pad [dict get $pads $net] {
    lassign $pad x y
    set found 0
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      set x0 [expr {max($bx0, $x - $pad_half)}]
      set y0 [expr {max($by0, $y - $pad_half)}]
      set x1 [expr {min($bx1, $x + $pad_half)}]
      set y1 [expr {min($by1, $y + $pad_half)}]
      if {$x1 > $x0 && $y1 > $y0} {
        lappend shapes [list $x0 $y0 $x1 $y1]
        incr found
      }
    }
    if {$found == 0} {
      judge pad_metal 0 "no M9 metal of $net under its pad at [um_text $x], [um_text $y]"
    }
  }
  dict set supply_shapes $net [lsort -unique $shapes]
  judge supply_pin 1 "$net: [llength [dict get $pads $net]] pads, [llength [dict get $supply_shapes $net]] M9 shapes"
}

# ============================================================================
# Signal pins
# ============================================================================

set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend shapes [list [[$box getTechLayer] getName] {*}$rect]
      if {![in_l {*}$rect]} {
        judge pin_outline 0 "[$bterm getName] lies in the notch"
      }
    }
  }
  if {$shapes == {}} {
    judge pin_shape 0 "[$bterm getName] has no pin shape"
    continue
  }
  lappend signal_pins [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] $shapes]
}
set missing {}
foreach net [list VDD VSS VDD_SNS VSS_SNS] {
  if {![dict exists $supply_shapes $net]} {
    lappend missing $net
  }
}
judge supplies [expr {$missing == {}}] "supply pins VDD, VSS, VDD_SNS, VSS_SNS [expr {$missing == {} ? "written" : "missing: $missing"}]"
judge signal_pins [expr {[llength $signal_pins] > 0}] "[llength $signal_pins] signal pins"

# ============================================================================
# LEF
# ============================================================================

set lef [open $out w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  SIZE [um_text $die_x1] BY [um_text $die_y1] ;"

foreach pin [lsort -dictionary -index 0 $signal_pins] {
  lassign $pin name direction kind shapes
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE [expr {$kind == "CLOCK" ? "CLOCK" : "SIGNAL"}] ;"
  puts $lef "    PORT"
  foreach layer [lsort -unique [lmap shape $shapes {lindex $shape 0}]] {
    puts $lef "      LAYER $layer ;"
    foreach shape $shapes {
      if {[lindex $shape 0] == $layer} {
        puts $lef "        [rect_text {*}[lrange $shape 1 4]]"
      }
    }
  }
  puts $lef "    END"
  puts $lef "  END $name"
}

dict for {net shapes} $supply_shapes {
  set use [expr {[[$block findNet $net] getSigType] == "GROUND" ? "GROUND" : "POWER"}]
  puts $lef "  PIN $net"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  puts $lef "      LAYER M9 ;"
  foreach shape $shapes {
    puts $lef "        [rect_text {*}$shape]"
  }
  puts $lef "    END"
  puts $lef "  END $net"
}

# Every metal and cut layer of the block is obstructed over the L; the notch
# stays free for the core's local memory. V9 and the pad layer stay free,
# so that the bumps land on the supply pins.
puts $lef "  OBS"
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT} || [$layer getName] in {V0 V9 Pad}} {
    continue
  }
  puts $lef "    LAYER [$layer getName] ;"
  foreach rect $l_shape {
    puts $lef "      [rect_text {*}$rect]"
  }
}
puts $lef "  END"
puts $lef "END $design"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

# ============================================================================
# Pin list by edge
# ============================================================================
# Each pin is listed with the edge its shape touches (the notch's two inner
# edges included), its layer and its position along that edge.

proc edge_of {x0 y0 x1 y1} {
  if {$y1 == $::die_y1}                       { return [list top    [expr {($x0 + $x1) / 2}]] }
  if {$x1 == $::die_x1}                       { return [list right  [expr {($y0 + $y1) / 2}]] }
  if {$y0 == 0}                               { return [list bottom [expr {($x0 + $x1) / 2}]] }
  if {$x0 == 0}                               { return [list left   [expr {($y0 + $y1) / 2}]] }
  if {$x0 == $::notch_x1 && $y1 <= $::notch_y1} { return [list notch_right [expr {($y0 + $y1) / 2}]] }
  if {$y0 == $::notch_y1 && $x1 <= $::notch_x1} { return [list notch_top   [expr {($x0 + $x1) / 2}]] }
  return [list inside 0]
}

set listing [open $pins w]
puts $listing "# Pins of $design: edge, layer, position along the edge (um), pin"
set rows {}
foreach pin $signal_pins {
  lassign $pin name direction kind shapes
  lassign [lindex $shapes 0] layer x0 y0 x1 y1
  lassign [edge_of $x0 $y0 $x1 $y1] edge position
  lappend rows [list $edge $layer [um_text $position] $name]
}
foreach row [lsort -real -index 2 [lsort -index 0 $rows]] {
  puts $listing [format "%-12s %-4s %10s  %s" {*}$row]
}
close $listing
set inside [llength [lsearch -all -index 0 $rows inside]]
judge pin_edges [expr {$inside == 0}] "$inside signal pins off the outline's edges"

finish $title
