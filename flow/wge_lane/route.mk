# ============================================================================
# route.mk    Routing, fill and final-report settings of wge_lane
# ============================================================================

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# The platform's 25% capacity reduction on M2 to M6 stays: at placement the
# lane used 18% of the routing resources with no reduction and no overflow.
# Signal and clock nets stop at M6 (MAX_ROUTING_LAYER, floorplan.mk); the
# tree routes on M4 to M6. The stage repairs slew, capacitance, setup and
# hold again on global-route parasitics, with the hold margin of cts.mk.
# Scan inputs stay out of this repair (flow/common/scan_hold.tcl) and are
# repaired again in the ECO on extracted parasitics.
export PRE_GLOBAL_ROUTE_TCL  = $(COMMON_DIR)/scan_hold_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/grt_summary.tcl

# ----------------------------------------------------------------------------
# Detailed routing and fill
# ----------------------------------------------------------------------------
# ASAP7's technology LEF has no antenna rules, so the antenna repair after
# global and detailed routing finds nothing; check_antennas still runs.
# Every row is filled with the platform's filler cells (FILL_CELLS).

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------
# The stock report reads the extracted SPEF once for both corners; this
# hook reads it for each corner and writes the lane's summary and worst
# paths.
export POST_FINAL_REPORT_TCL = $(COMMON_DIR)/final_summary.tcl
