# ============================================================================
# wge_flow.sdc    Implementation constraints of the top, both modes at once
# ============================================================================
# Scan and test enables stay free, so shift paths are timed at the core
# period and get hold repair; sign-off holds them in each mode's own file.

set clk_period      1066.6
set scan_ports_free 1

set sdc_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $sdc_dir wge_func.sdc]]} {
    set sdc_dir [file dirname $::env(SDC_FILE)]
}
source [file join $sdc_dir wge_func.sdc]

# ----------------------------------------------------------------------------
# Scan ports at the shift budget
# ----------------------------------------------------------------------------
# scan_en and test_mode reach every scan register and clock gate through
# about 800 ps of buffering, and they change only in shift mode, where the
# tester gives them 4.0 ns of the 10 ns shift clock (wge_shift.sdc). Here,
# at the core period, their paths take that mode's 6.0 ns budget, and so do
# the chains' inputs into the rp_clk registers, which shift on the same
# tester clock. Hold is repaired as the core period gives it.
set shift_budget 6000
set_max_delay $shift_budget -from [get_ports {scan_en test_mode}]
set_max_delay $shift_budget -from [get_ports {scan_in[*]}] -to [get_clocks rp_clk]
