# ============================================================================
# placement.tcl    Lane steps after global placement
# ============================================================================
# Sourced by the flow after timing-driven global placement
# (POST_GLOBAL_PLACE_TCL), ahead of the placement repair, which then buffers
# the new scan nets.

# Scan chains by location
source $::env(FLOW_COMMON_DIR)/scan_stitch.tcl
estimate_parasitics -placement
