# =============================================================================
# scan_hold_route.tcl    Scan inputs out of the global-route hold repair
# =============================================================================
# Sourced ahead of the global router (PRE_GLOBAL_ROUTE_TCL) of a level that
# has no other global-route settings of its own; grt_summary.tcl lifts the
# exception before the stage writes its SDC.

source $::env(FLOW_COMMON_DIR)/scan_hold.tcl
hold_repair_without_scan
