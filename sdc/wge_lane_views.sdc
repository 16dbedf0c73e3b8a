# ============================================================================
# wge_lane_views.sdc    Lane constraints for writing its timing views
# ============================================================================
# As the flow's SDC, with scan and test enables free so that the views keep
# the scan arcs for the top's shift mode, but without input drivers, which
# write_timing_model would count into every arc the top reads.

set clk_period        1066.6
set scan_ports_free   1
set ports_driven      0

set sdc_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $sdc_dir wge_lane_func.sdc]]} {
    set sdc_dir [file dirname $::env(SDC_FILE)]
}
source [file join $sdc_dir wge_lane_func.sdc]
