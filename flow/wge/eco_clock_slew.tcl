# =============================================================================
# eco_clock_slew.tcl    Clock pins near the slew limit, in the ECO
# =============================================================================
# Sourced by eco_pre_repair.tcl inside flow/common/eco.tcl, after the clock
# balance and before the repair, with the extracted SPEF read at SS and FF.
# New cells are legalised and their nets routed by the ECO that follows.
#
# Sign-off limits the slew at every clock pin at TT (60 ps on ASAP7). The
# tree stage gives a buffer only to a sink more than 100 um from its driver
# (cts_repair.tcl, FLW-0946), and top-route-10 read 65.1 ps at TT on a
# register 80.7 um from its leaf buffer, whose net spread over 120 um. Here
# each clock pin's TT slew is estimated from the extraction, and a pin above
# the limit less a margin gets a buffer halfway from its driver.
#
# Only SS and FF are loaded. A pin's slew is taken as a driver part, which
# scales with the corner as a tree buffer's output slew does in the kit's
# views, and a wire part, which does not: s^2 = (k d)^2 + w^2. The two
# loaded corners give d and w, and TT follows.
#
# A new buffer's two nets have no extracted parasitics, so the repair that
# follows times them without wire (EST-0027) and sees the registers below
# the buffer earlier than they are once routed. For the repair, in this
# session only (the SDC that the ECO writes is its input's), the clock pins
# of the registers below each new buffer take the clock's hold uncertainty
# plus ::slew_buffer_hold_extra.

set ::clock_slew_limit 60.0     ;# ps, sign-off's clock-pin slew at TT
set ::clock_slew_margin 8.0     ;# ps, for the estimate and sign-off's own extraction
set ::driver_ratio_ff  0.58     ;# FF/SS output slew of BUFx12 at 20 ps in, 23 fF out
set ::driver_ratio_tt  0.72     ;# TT/SS, the same table
set ::slew_buffer_hold_extra 20.0  ;# ps, hold repair margin below a new buffer

# Hold uncertainty of clk in the SDC that the ECO read, as write_sdc wrote it
proc sdc_hold_uncertainty { sdc_file } {
  set stream [open $sdc_file]
  set text [read $stream]
  close $stream
  foreach line [split $text "\n"] {
    # OpenSTA writes the clock by name ("... -hold 10.0000 clk") or as
    # [get_clocks {clk}]
    set line [string trim $line]
    if { ![string match "set_clock_uncertainty *" $line]
         || !([regexp {\sclk$} $line] || [regexp {\[get_clocks \{?clk\}?\]$} $line]) } {
      continue
    }
    if { [regexp {\-hold\s+([-0-9.eE]+)} $line -> value] } {
      return $value
    }
    if { ![regexp {\-setup} $line] && [regexp {^set_clock_uncertainty\s+([-0-9.eE]+)} $line -> value] } {
      return $value
    }
  }
  utl::error FLW 973 "eco: no hold uncertainty of clk in $sdc_file"
}

# Register clock pins below a net, through buffers, inverters and clock
# gates; the lanes' clk pins are counted apart
proc register_clock_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [regexp {^(BUF|INV|ICG)} [$master getName]] } {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
          lappend pins {*}[register_clock_pins [$out getNet]]
        }
      }
    } elseif { [$master isBlock] } {
      utl::warn FLW 974 "eco: lane clock pin [iterm_key $iterm] below a new clock buffer keeps the clock's hold uncertainty"
    } else {
      lappend pins [iterm_key $iterm]
    }
  }
  return $pins
}

proc scene_slew { vertex scene_name } {
  array set keys [list -scenes $scene_name]
  set scenes [sta::parse_scenes_or_all keys]
  set worst 0.0
  foreach rf {rise fall} {
    set value [$vertex slew_scenes_string $rf $scenes max 0 3]
    if { $value > $worst } {
      set worst $value
    }
  }
  return $worst
}

proc typical_slew { slow fast } {
  set k_ff $::driver_ratio_ff
  set k_tt $::driver_ratio_tt
  set driver_sq [expr { max(0.0, ($slow * $slow - $fast * $fast) / (1.0 - $k_ff * $k_ff)) }]
  set wire_sq   [expr { max(0.0, $slow * $slow - $driver_sq) }]
  return [expr { sqrt($k_tt * $k_tt * $driver_sq + $wire_sq) }]
}

# Clock pins: registers', clock gates' and the lanes', each once
set clock_pins {}
set seen_pins [dict create]
foreach pin [get_pins -quiet [all_registers -clock_pins]] {
  dict set seen_pins [get_full_name $pin] 1
  lappend clock_pins $pin
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set iterm [$inst findITerm clk]
  } elseif { [string match ICG* [$master getName]] } {
    set iterm [$inst findITerm CLK]
  } else {
    continue
  }
  if { $iterm != "NULL" && [$iterm getNet] != "NULL" && ![dict exists $seen_pins [iterm_key $iterm]] } {
    dict set seen_pins [iterm_key $iterm] 1
    lappend clock_pins [get_pins [iterm_key $iterm]]
  }
}

sta::worst_slack_cmd max
set slew_report [open $::env(REPORTS_DIR)/6_eco_clock_slew.txt w]
puts $slew_report "# Clock pins whose estimated TT slew exceeds [expr {$::clock_slew_limit - $::clock_slew_margin}] ps"
puts $slew_report "# pin  SS_ps  FF_ps  TT_estimate_ps  driver  distance_um  action"
set worst_estimate 0.0
set worst_pin ""
set slew_buffers 0
set slew_buffer_sinks {}
set dbu [$block getDbUnitsPerMicron]
foreach pin $clock_pins {
  set vertex [lindex [$pin vertices] 0]
  set slow [scene_slew $vertex slow]
  set fast [scene_slew $vertex fast]
  set typical [typical_slew $slow $fast]
  if { $typical > $worst_estimate } {
    set worst_estimate $typical
    set worst_pin [get_full_name $pin]
  }
  if { $typical <= $::clock_slew_limit - $::clock_slew_margin } {
    continue
  }
  set pin_name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm == "NULL" || $iterm == "" } {
    utl::error FLW 971 "eco: clock pin $pin_name not found in the database"
  }
  set net [$iterm getNet]
  set driver NULL
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      set driver $other
    }
  }
  if { $driver == "NULL" } {
    puts $slew_report [format "%s %.1f %.1f %.1f - - left: no driver" $pin_name $slow $fast $typical]
    continue
  }
  set driver_inst [$driver getInst]
  set master [$driver_inst getMaster]
  if { ![string match BUF* [$master getName]] } {
    set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  }
  lassign [$driver_inst getLocation] driver_x driver_y
  lassign [[$iterm getInst] getLocation] sink_x sink_y
  set distance [expr { (abs($driver_x - $sink_x) + abs($driver_y - $sink_y)) / double($dbu) }]
  incr slew_buffers
  set sink_net [odb::dbNet_create $block clk_slew_net_$slew_buffers]
  $sink_net setSigType CLOCK
  $iterm disconnect
  $iterm connect $sink_net
  set buffer [odb::dbInst_create $block $master clk_slew_buffer_$slew_buffers]
  $buffer setLocation [expr { ($driver_x + $sink_x) / 2 }] [expr { ($driver_y + $sink_y) / 2 }]
  $buffer setPlacementStatus PLACED
  foreach buffer_iterm [$buffer getITerms] {
    if { [$buffer_iterm isOutputSignal] } {
      $buffer_iterm connect $sink_net
    } elseif { [$buffer_iterm isInputSignal] } {
      $buffer_iterm connect $net
    }
  }
  set below [register_clock_pins $sink_net]
  lappend slew_buffer_sinks {*}$below
  puts $slew_report [format "%s %.1f %.1f %.1f %s %.1f buffer %s, %d registers below" $pin_name $slow $fast $typical \
                       [$driver_inst getName] $distance [$master getName] [llength $below]]
}
if { [llength $slew_buffer_sinks] > 0 } {
  set hold_value [expr { [sdc_hold_uncertainty $::env(RESULTS_DIR)/$::env(ECO_INPUT_SDC)] + $::slew_buffer_hold_extra }]
  # The database's names escape brackets, which get_pins would read as a
  # pattern; find_pin takes them as they are
  set sink_pins {}
  foreach name $slew_buffer_sinks {
    set pin [sta::find_pin $name]
    if { $pin == "NULL" || $pin == "" } {
      utl::error FLW 975 "eco: clock pin $name below a new clock buffer not found by the timer"
    }
    lappend sink_pins $pin
  }
  set_clock_uncertainty -hold $hold_value $sink_pins
  puts $slew_report [format "# %d register clock pins below new buffers: hold uncertainty %.1f ps for the repair" \
                       [llength $slew_buffer_sinks] $hold_value]
}
puts $slew_report [format "# worst estimate %.1f ps at %s; %d buffers" $worst_estimate $worst_pin $slew_buffers]
close $slew_report
utl::info FLW 972 [format "eco: %d clock pins; worst TT slew estimate %.1f ps at %s; %d got a buffer halfway" \
                     [llength $clock_pins] $worst_estimate $worst_pin $slew_buffers]
