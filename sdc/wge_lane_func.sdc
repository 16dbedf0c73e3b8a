# ============================================================================
# wge_lane_func.sdc    Functional mode constraints of the lane partition
# ============================================================================

set clk_period 1066.6

if {![info exists scan_ports_free]} {
    set scan_ports_free 0
}

# Shared part, beside this file; the flow reads a copy of its SDC from the
# results folder, and then finds it beside the flow's SDC_FILE.
set sdc_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $sdc_dir wge_lane_common.tcl]]} {
    set sdc_dir [file dirname $::env(SDC_FILE)]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

if {!$scan_ports_free} {
    # Functional mode holds scan and test enables low
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

source [file join $sdc_dir wge_lane_common.tcl]

# ----------------------------------------------------------------------------
# Port budgets (clk)
# ----------------------------------------------------------------------------
# Every lane input and output is registered at the lane edge and faces a
# spine flop of the top, so each boundary path is flop to flop across both
# levels. The lane keeps 25% of the period (267 ps, of which the 32 ps
# uncertainty leaves 235 ps) for its pin-to-flop or flop-to-pin path; the
# top keeps 75% (800 ps) for its flop, the spine wiring and its repeaters.
# Both count from the mean clock arrival, so the top's tree must reach its
# spine flops at the lane's mean insertion delay.
set clk_outside  [at_mean_arrival clk]
set top_share    800
set hold_outside 0

set lane_inputs [get_ports {rst_n act_valid act_data[*] grd_valid grd_data[*] ldr_ready cfg_rows[*] cfg_cols[*]}]
set_input_delay {*}$clk_outside -max $top_share    $lane_inputs
set_input_delay {*}$clk_outside -min $hold_outside $lane_inputs

set lane_outputs [get_ports {act_ready grd_ready ldr_valid ldr_data[*] lane_busy}]
set_output_delay {*}$clk_outside -max $top_share    $lane_outputs
set_output_delay {*}$clk_outside -min $hold_outside $lane_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

if {$scan_ports_free} {
    # For the flow the scan ports get the shift mode's share (40% each way)
    # of the core period, so that the chains are timed and hold-fixed.
    set scan_share  [expr {0.4 * $clk_period}]
    set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
    set_input_delay  {*}$clk_outside -max $scan_share   $scan_inputs
    set_input_delay  {*}$clk_outside -min $hold_outside $scan_inputs
    set_output_delay {*}$clk_outside -max $scan_share   [get_ports {scan_out[*]}]
    set_output_delay {*}$clk_outside -min $hold_outside [get_ports {scan_out[*]}]
} else {
    # The chains carry nothing in functional mode, so their ports have no
    # clock; like other unclocked pins they are bounded to one core period.
    set unclocked_bound 1066.6
    set_max_delay -ignore_clock_latency $unclocked_bound -from [get_ports {scan_in[*]}]
    set_max_delay -ignore_clock_latency $unclocked_bound -to   [get_ports {scan_out[*]}]
    set_false_path -hold -from [get_ports {scan_in[*]}]
    set_false_path -hold -to   [get_ports {scan_out[*]}]
}
