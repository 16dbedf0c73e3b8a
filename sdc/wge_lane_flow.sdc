# ============================================================================
# wge_lane_flow.sdc    Implementation constraints of the lane, both modes
# ============================================================================
# Scan and test enables stay free, so shift paths are timed at the core
# period and get hold repair; sign-off holds them in each mode's own file.

set clk_period      1066.6
set scan_ports_free 1

set sdc_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $sdc_dir wge_lane_func.sdc]]} {
    set sdc_dir [file dirname $::env(SDC_FILE)]
}
source [file join $sdc_dir wge_lane_func.sdc]
