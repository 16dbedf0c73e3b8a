# ============================================================================
# wge_func.sdc    Functional mode constraints of the engine top
# ============================================================================
# The flow's one SDC (wge_flow.sdc) sources this file with scan_ports_free
# set, which leaves scan_en and test_mode free and times the scan ports.

set clk_period    1066.6
set rp_clk_period 10000.0

if {![info exists scan_ports_free]} {
    set scan_ports_free 0
}

# Shared part, beside this file; the flow reads a copy of its SDC from the
# results folder, and then finds it beside the flow's SDC_FILE.
set sdc_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $sdc_dir wge_common.tcl]]} {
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

source [file join $sdc_dir wge_common.tcl]

# ----------------------------------------------------------------------------
# Operand and drain ports (clk)
# ----------------------------------------------------------------------------

set clk_outside   [at_mean_arrival clk]
set operand_in    430
set drain_out     480
set throttle_out  530
set hold_outside  0

set clk_inputs [get_ports {opd_valid opd_data[*] opd_last drn_ready}]
set_input_delay {*}$clk_outside -max $operand_in   $clk_inputs
set_input_delay {*}$clk_outside -min $hold_outside $clk_inputs

set clk_outputs [get_ports {opd_ready drn_valid drn_data[*] drn_last}]
set_output_delay {*}$clk_outside -max $drain_out    $clk_outputs
set_output_delay {*}$clk_outside -min $hold_outside $clk_outputs

set_output_delay {*}$clk_outside -max $throttle_out [get_ports thr_req]
set_output_delay {*}$clk_outside -min $hold_outside [get_ports thr_req]

# ----------------------------------------------------------------------------
# Register port (rp_clk)
# ----------------------------------------------------------------------------

set rp_outside  [at_mean_arrival rp_clk]
set register_io 4500

set rp_inputs [get_ports {rp_req rp_we rp_addr[*] rp_wdata[*]}]
set_input_delay {*}$rp_outside -max $register_io  $rp_inputs
set_input_delay {*}$rp_outside -min $hold_outside $rp_inputs

set rp_outputs [get_ports {rp_ack rp_rdata[*]}]
set_output_delay {*}$rp_outside -max $register_io  $rp_outputs
set_output_delay {*}$rp_outside -min $hold_outside $rp_outputs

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
    set_max_delay -ignore_clock_latency $async_bound -from [get_ports {scan_in[*]}]
    set_max_delay -ignore_clock_latency $async_bound -to   [get_ports {scan_out[*]}]
    set_false_path -hold -from [get_ports {scan_in[*]}]
    set_false_path -hold -to   [get_ports {scan_out[*]}]
}

# ----------------------------------------------------------------------------
# Crossings between rp_clk and clk
# ----------------------------------------------------------------------------

# The register port reaches the core only through four-phase request and
# acknowledge synchronisers and the data they qualify, held stable for the
# whole handshake; each domain's reset also clears the other domain's
# synchroniser asynchronously. Each way is bounded to one core period
# without hold or removal.
set_max_delay -ignore_clock_latency $async_bound -from [get_clocks rp_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $async_bound -from [get_clocks clk] -to [get_clocks rp_clk]
set_false_path -hold -from [get_clocks rp_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rp_clk]
