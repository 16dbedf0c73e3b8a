# ============================================================================
# floorplan.mk    Floorplan and power-grid settings of wge_lane
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline and core, in um; derived in floorplan.tcl.
LANE_WIDTH  = 90.72
LANE_HEIGHT = 106.92
CORE_INSET  = 0.54
export DIE_AREA  = 0 0 $(LANE_WIDTH) $(LANE_HEIGHT)
export CORE_AREA = $(CORE_INSET) $(CORE_INSET) \
                   $(shell echo "$(LANE_WIDTH) - $(CORE_INSET)" | bc) \
                   $(shell echo "$(LANE_HEIGHT) - $(CORE_INSET)" | bc)

# Pins and macros are placed by the floorplan script; the stock pin placer
# is then skipped.
export FOOTPRINT_TCL       = $(LANE_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(COMMON_DIR)/scan_swap.tcl
export PDN_TCL             = $(LANE_FLOW_DIR)/pdn.tcl

# Macro halo in um: room for the first vias of the register files' M4 pins.
# The tap step cuts the rows within it.
export LANE_MACRO_HALO   = 2.0
export MACRO_PLACE_HALO  = $(LANE_MACRO_HALO) $(LANE_MACRO_HALO)
export MACRO_ROWS_HALO_X = $(LANE_MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(LANE_MACRO_HALO)

# M5 straps of the core grid in um, shared by pdn.tcl and the pin plan:
# one VDD/VSS pair every 10.8 um; derived in pdn.tcl.
export LANE_M5_STRAP_WIDTH   = 0.12
export LANE_M5_STRAP_SPACING = 0.072
export LANE_M5_STRAP_PITCH   = 10.8
export LANE_M5_STRAP_OFFSET  = 5.4

# Lanes route on M1 to M6; M7 and above belong to the top.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
