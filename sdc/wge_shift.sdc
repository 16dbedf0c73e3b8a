# ============================================================================
# wge_shift.sdc    Scan shift mode constraints of the engine top
# ============================================================================

set clk_period    10000.0
set rp_clk_period 10000.0

set sdc_dir [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift holds scan and test enables high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join $sdc_dir wge_common.tcl]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# The tester gives every port 40% of the shift period each way
set shift_io     4000
set hold_outside 0

set clk_outside [at_mean_arrival clk]
set clk_inputs  [get_ports {opd_valid opd_data[*] opd_last drn_ready scan_en test_mode scan_in[*]}]
set clk_outputs [get_ports {opd_ready drn_valid drn_data[*] drn_last thr_req scan_out[*]}]
set_input_delay  {*}$clk_outside -max $shift_io     $clk_inputs
set_input_delay  {*}$clk_outside -min $hold_outside $clk_inputs
set_output_delay {*}$clk_outside -max $shift_io     $clk_outputs
set_output_delay {*}$clk_outside -min $hold_outside $clk_outputs

set rp_outside [at_mean_arrival rp_clk]
set rp_inputs  [get_ports {rp_req rp_we rp_addr[*] rp_wdata[*]}]
set rp_outputs [get_ports {rp_ack rp_rdata[*]}]
set_input_delay  {*}$rp_outside -max $shift_io     $rp_inputs
set_input_delay  {*}$rp_outside -min $hold_outside $rp_inputs
set_output_delay {*}$rp_outside -max $shift_io     $rp_outputs
set_output_delay {*}$rp_outside -min $hold_outside $rp_outputs

# ----------------------------------------------------------------------------
# Crossings between rp_clk and clk
# ----------------------------------------------------------------------------
# The tester drives clk and rp_clk from one 100 MHz source, so the two are
# timed together here, chains and lockup latches included. A functional path
# from the other domain ends on a D pin, which no scan flop takes while
# scan_en is high, or on the asynchronous clear of one of the register
# copy's two handshake synchronisers, which are in no chain and which this
# mode never reads. Neither has a hold or removal requirement in this mode.
set clk_data_pins  [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "name == D"]
set rp_data_pins   [get_pins -of_objects [all_registers -clock rp_clk -edge_triggered] -filter "name == D"]
set clk_clear_pins [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "name == RESETN"]
set rp_clear_pins  [get_pins -of_objects [all_registers -clock rp_clk -edge_triggered] -filter "name == RESETN"]
set_false_path -hold -from [get_clocks rp_clk] -to $clk_data_pins
set_false_path -hold -from [get_clocks clk] -to $rp_data_pins
set_false_path -hold -from [get_clocks rp_clk] -to $clk_clear_pins
set_false_path -hold -from [get_clocks clk] -to $rp_clear_pins
