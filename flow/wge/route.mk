# =============================================================================
# route.mk    Routing, fill, final-report and GDS settings of the top
# =============================================================================

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------
# Signals and clocks route on M2 to M7 (config.mk). The global router uses
# each layer in its preferred direction only, so M7 carries vertical wires
# over the lanes, whose own routing ends at M6. The sensor's obstruction
# keeps M1 to M5 off it. The stage repairs slew, capacitance, setup and
# hold again on global-route parasitics, with the hold margin of config.mk.
export POST_GLOBAL_ROUTE_TCL = $(WGE_ROOT)/flow/common/grt_summary.tcl

# Capacity: the spine above the notch is the narrowest passage. Its
# setting (fastroute.tcl) is sourced ahead of the global router, since the
# floorplan keeps the platform's. The gcells that straddle a lane's south
# edge have no horizontal capacity, as the lane's obstruction covers them,
# and a net between two neighbouring lane pins (a lane's scan chains in
# series) takes one track there, which the router counts as overflow
# until it finds a way round. The first route may go on with overflow, but
# the incremental routes after repair stop on any (GRT-0116): top-route-5's
# first attempt kept 13 after ten extra rounds, and a route of its
# clock-tree database cleared them in fifteen.
export PRE_GLOBAL_ROUTE_TCL = $(WGE_FLOW)/fastroute.tcl
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# -----------------------------------------------------------------------------
# Final report
# -----------------------------------------------------------------------------
# The stock report reads the extracted SPEF once for both corners; the
# second hook reads it for each corner and writes the summary and worst
# paths. The first keeps the outline's own obstructions, which the stock
# report cannot delete.
export PRE_FINAL_REPORT_TCL  = $(WGE_FLOW)/final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(WGE_ROOT)/flow/common/final_summary.tcl

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
# The lanes' layout is merged from the lane flow's GDS. The register files
# inside it and the sensor are black boxes without layout.
export ADDITIONAL_GDS  = $(LANE_GDS)
export GDS_ALLOW_EMPTY = fake.*|wge_sensor
