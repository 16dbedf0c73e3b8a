# ============================================================================
# config.mk    Flow settings of the lane partition wge_lane
# ============================================================================

LANE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT  := $(abspath $(LANE_FLOW_DIR)/../..)
COMMON_DIR    := $(PROJECT_ROOT)/flow/common

export DESIGN_NAME     = wge_lane
export DESIGN_NICKNAME = wge_lane
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
# LANE_RTL_DIR and LANE_SDC are given by the calling make rule.
export VERILOG_FILES = $(sort $(wildcard $(LANE_RTL_DIR)/wge_lane*.sv)) \
                       $(PROJECT_ROOT)/rtl/wge_bank_ram.sv \
                       $(PROJECT_ROOT)/rtl/wge_stream_ram.sv \
                       $(PROJECT_ROOT)/rtl/wge_sync.sv \
                       $(PROJECT_ROOT)/rtl/wge_clock_gate.sv
export SDC_FILE            = $(LANE_SDC)
export SYNTH_HDL_FRONTEND  = slang

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# LVT first: it gives the registers and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT

REGFILES = fakeregfile_128x64 fakeregfile_64x64
REGFILE_LIBS = $(foreach name,$(REGFILES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS = $(foreach name,$(REGFILES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(REGFILE_LIBS)

# The register files have a typical view only; it stands in every corner.
# The flow repairs at the slow and fast corners; the typical one serves the
# lane's typical timing view.
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(REGFILE_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(REGFILE_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(REGFILE_LIBS)

# The register files have no layout; the GDS merge must accept that.
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Mapped at the slow corner. No adder map and no generic ABC pass: ABC's
# delay script then maps the arithmetic for the 1066.6 ps clock.
export CORNER         = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0
export SYNTH_SCRIPT   = $(COMMON_DIR)/synth.tcl

# Clock gates: the wrapper's map and the cell that Yosys infers
export CLOCK_GATE_WRAPPER        = wge_clock_gate
export CLOCK_GATE_MAP_FILE       = $(COMMON_DIR)/clock_gate_map.v
export CLOCK_GATE_CELL           = ICGx1_ASAP7_75t_R
export CLOCK_GATE_PINS           = ENA CLK GCLK SE
export CLOCK_GATE_TEST_PORT      = test_mode
# Below four registers an enable mux is smaller than a gate.
export CLOCK_GATE_MIN_REGISTERS  = 4

# Scan: registers take SE from this port when swapped (scan_swap.tcl), and
# are stitched into four chains by location (scan_stitch.tcl). A chain must
# not end on a synchroniser's first stage.
export FLOW_COMMON_DIR  = $(COMMON_DIR)
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT     = scan_in
export SCAN_OUT_PORT    = scan_out
export SCAN_CHAINS      = 4
export SCAN_END_EXCLUDE = *stage1*

# ----------------------------------------------------------------------------
# Later stages
# ----------------------------------------------------------------------------
# Kept apart, so that a change there restarts the flow from that stage only.
include $(LANE_FLOW_DIR)/floorplan.mk
include $(LANE_FLOW_DIR)/place.mk
include $(LANE_FLOW_DIR)/cts.mk
include $(LANE_FLOW_DIR)/route.mk
