# ============================================================================
# wge_lane_shift.sdc    Scan shift mode constraints of the lane partition
# ============================================================================

set clk_period 10000.0

set sdc_dir [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift holds scan and test enables high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join $sdc_dir wge_lane_common.tcl]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# The tester gives every port 40% of the shift period each way
set clk_outside  [at_mean_arrival clk]
set shift_io     4000
set hold_outside 0

set lane_inputs [all_inputs -no_clocks]
set_input_delay  {*}$clk_outside -max $shift_io     $lane_inputs
set_input_delay  {*}$clk_outside -min $hold_outside $lane_inputs
set_output_delay {*}$clk_outside -max $shift_io     [all_outputs]
set_output_delay {*}$clk_outside -min $hold_outside [all_outputs]
