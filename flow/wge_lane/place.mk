# ============================================================================
# place.mk    Placement settings of wge_lane
# ============================================================================

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY       = 0.60
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(LANE_FLOW_DIR)/placement.tcl
export POST_DETAIL_PLACE_TCL  = $(LANE_FLOW_DIR)/place_repair.tcl
export SKIP_REPORT_METRICS = 0

# Output buffer of the scan ports, which are stitched after the floorplan
# buffered the others (placement.tcl); the platform's smallest buffer.
export LANE_PORT_BUFFER = $(firstword $(MIN_BUF_CELL_AND_PORTS))
