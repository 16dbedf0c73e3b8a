# ============================================================================
# grt_summary.tcl    Slack and clock figures after global routing
# ============================================================================
# Sourced by the flow after global routing and its repair
# (POST_GLOBAL_ROUTE_TCL), with global-route parasitics in place.

source $::env(FLOW_COMMON_DIR)/timing_summary.tcl
set summary $::env(REPORTS_DIR)/5_1_grt_summary.txt
file delete $summary

# Scan input exception of the global-route repair (scan_hold.tcl)
if { [info exists ::wge_scan_inputs] } {
  unset_path_exceptions -hold -to $::wge_scan_inputs
}

write_timing_summary $summary "After global routing and repair (global-route parasitics)"
