# =============================================================================
# eco_sensor.tcl    Sensor register hold and divided clocks in the ECO
# =============================================================================
# Sourced by flow/common/eco.tcl ahead of its repair (ECO_PRE_REPAIR_TCL).

# -----------------------------------------------------------------------------
# Hold into the sensor's EN and SEL registers, at SS
# -----------------------------------------------------------------------------
# cnv_clk reaches these registers through the divider and the conversion
# gate, about 500 ps after clk reaches their clk-domain drivers. The tree's
# hold repair stops short of them at SS (top-route-5: -47.6 ps after global
# routing), since the FF view of a session with both corners is wrong for
# them (below). Each D pin gets delay buffers until its SS hold slack
# reaches ECO_HOLD_MARGIN, while its SS setup slack stays above 100 ps.
set slow_scene [lindex [sta::scenes] 0]
if { $slow_scene != "slow" } {
  utl::error FLW 995 "eco: expected the slow scene first, found $slow_scene"
}
set sensor_buffers 0
foreach pin [get_pins -quiet [all_registers -clock cnv_clk -edge_triggered -data_pins]] {
  set pin_name [get_full_name $pin]
  for {set round 0} {$round < 12} {incr round} {
    set slacks {}
    foreach min_max {min max} {
      set path [find_timing_paths -to $pin -path_delay $min_max -scenes $slow_scene]
      if { [llength $path] != 1 } {
        utl::error FLW 996 "eco: no SS path to $pin_name"
      }
      lappend slacks [get_property [lindex $path 0] slack]
    }
    lassign $slacks hold_slack setup_slack
    if { $hold_slack >= $::env(ECO_HOLD_MARGIN) || $setup_slack < 100 } {
      break
    }
    # By odb: insert_buffer legalises its cell and stops with SIGFPE in a
    # session that has not run the detailed placer.
    set name     wge_eco_sensor_hold_$sensor_buffers
    set load     [sta::sta_to_db_pin $pin]
    set net      [$load getNet]
    set buffer   [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
    set new_net  [odb::dbNet_create $block ${name}_net]
    $load disconnect
    $load connect $new_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    set box      [[$load getInst] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr sensor_buffers
  }
  utl::info FLW 997 [format "eco: %s SS hold %.1f ps, setup %.1f ps" $pin_name $hold_slack $setup_slack]
}
utl::info FLW 998 "eco: $sensor_buffers delay buffers ahead of the sensor's EN and SEL registers"

# With both corners in one session, the divided clocks (cnv_div at the
# conversion clock's gate, cnv_clk behind it) take the slow corner's latency
# up to the divider at the fast corner as well: the gate's enable and the
# sensor's EN and SEL registers then read 190 to 350 ps short of hold at FF
# here, where sign-off, one corner at a time, finds them met. Likewise the
# sensor's capture register read 29 ps short of setup at FF from cnv_clk.
# Paths into and out of those two clocks are left out of the repair below.
set divided_clocks [get_clocks -quiet {cnv_div cnv_clk}]
if { [llength $divided_clocks] != 2 } {
  utl::error FLW 990 "eco: expected the clocks cnv_div and cnv_clk, found [llength $divided_clocks]"
}
set_false_path -to $divided_clocks
set_false_path -from $divided_clocks
