# =============================================================================
# config.mk    Stock-flow settings for the engine's top level
# =============================================================================

# Design
export DESIGN_NAME     = wge
export DESIGN_NICKNAME = wge
export PLATFORM        = asap7

# Repository paths, given by flow/wge/rules.mk
WGE_ROOT      ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export WGE_FLOW := $(WGE_ROOT)/flow/wge
WGE_BUILD     ?= $(WGE_ROOT)/build

# Lane abstract from the lane flow, and the sensor's views
LANE_ABSTRACT ?= $(WGE_BUILD)/wge_lane/abstract
LANE_LEF      ?= $(LANE_ABSTRACT)/wge_lane.lef
LANE_LIB_SLOW ?= $(LANE_ABSTRACT)/wge_lane_slow.lib
LANE_LIB_FAST ?= $(LANE_ABSTRACT)/wge_lane_fast.lib
LANE_GDS      ?= $(WGE_BUILD)/wge_lane/final.gds
SENSOR_LEF      ?= $(WGE_ROOT)/views/wge_sensor.lef
SENSOR_LIB_SLOW ?= $(WGE_ROOT)/views/wge_sensor_slow.lib
SENSOR_LIB_FAST ?= $(WGE_ROOT)/views/wge_sensor_fast.lib

# Top RTL: the lane and its memories are hardened and come in as the abstract
WGE_LANE_RTL  = $(wildcard $(WGE_ROOT)/rtl/wge_lane*.sv) \
                $(WGE_ROOT)/rtl/wge_bank_ram.sv \
                $(WGE_ROOT)/rtl/wge_stream_ram.sv
WGE_TOP_RTL  ?= $(filter-out $(WGE_LANE_RTL),$(wildcard $(WGE_ROOT)/rtl/*.sv))
export VERILOG_FILES = $(WGE_TOP_RTL)
export SDC_FILE     ?= $(WGE_ROOT)/sdc/wge_flow.sdc

# Macros: eight lanes and the sensor
export ADDITIONAL_LEFS = $(LANE_LEF) $(SENSOR_LEF)
export ADDITIONAL_LIBS = $(LANE_LIB_SLOW) $(SENSOR_LIB_SLOW)

# Corners: synthesis maps at SS; the flow repairs setup at SS and hold at SS and FF
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(LANE_LIB_SLOW) $(SENSOR_LIB_SLOW)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(LANE_LIB_FAST) $(SENSOR_LIB_FAST)

# Threshold voltages: the first named gives the flops and clock buffers
export ASAP7_USE_VT    = LVT RVT SLVT

# Synthesis: the shared script with inferred clock gates, mapped at SS with
# ABC's delay script and no adder map, as for the lane
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT    = $(WGE_ROOT)/flow/common/synth.tcl
export ADDER_MAP_FILE  =
export SYNTH_ARGS      = -noabc
export ABC_AREA        = 0

# Clock gates: the wrapper's map and the cell that Yosys infers
export CLOCK_GATE_WRAPPER       = wge_clock_gate
export CLOCK_GATE_MAP_FILE      = $(WGE_ROOT)/flow/common/clock_gate_map.v
export CLOCK_GATE_CELL          = ICGx1_ASAP7_75t_R
export CLOCK_GATE_PINS          = ENA CLK GCLK SE
export CLOCK_GATE_TEST_PORT     = test_mode
export CLOCK_GATE_MIN_REGISTERS = 4

# Scan: registers take SE from scan_en when swapped after the floorplan and
# are threaded into the lanes' chains after global placement. The sensor's
# EN and SEL registers run on the inverse of the divider's gated clock, so
# they map to falling-edge registers, which have no scan twin in the kit;
# they stay out of the chains. So do the register copy's two handshake
# synchronisers, which the other domain's reset clears asynchronously: the
# kit has no scan register with an asynchronous clear.
export FLOW_COMMON_DIR  = $(WGE_ROOT)/flow/common
export SCAN_ENABLE_PORT = scan_en
export SCAN_SWAP_KEEP   = u_sensor_ctrl.sensor_en* u_sensor_ctrl.sensor_sel* \
                          u_regs.ack_meta* u_regs.ack_seen* u_config.req_meta* u_config.req_seen*

# Floorplan: outline, lanes, sensor, channels and pins from the lane
# master's size. floorplan.tcl sets the outline before the stock step and
# places the rest after it; the stock pin placer is then skipped.
export PRE_FLOORPLAN_TCL  = $(WGE_FLOW)/floorplan.tcl
export FOOTPRINT_TCL      = $(WGE_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_COMMON_DIR)/scan_swap.tcl
export PDN_TCL            = $(WGE_FLOW)/pdn.tcl
export POST_PDN_TCL       = $(WGE_FLOW)/sensor_rail.tcl

# M5 straps of the core grid in um, shared by pdn.tcl and the pin plan,
# which keeps M5 pins off them: a VSS and a VDD strap in every pitch
export WGE_M5_STRAP_WIDTH   = 0.12
export WGE_M5_STRAP_SPACING = 0.072
export WGE_M5_STRAP_PITCH   = 5.4
export WGE_M5_STRAP_OFFSET  = 0.300

# Rows keep two rows (ten sites) from the lanes, so that no rail runs
# along a lane's edge, where its obstructions would cut it
export MACRO_ROWS_HALO_X  = 0.54
export MACRO_ROWS_HALO_Y  = 0.54

# Layer resistance, with M8 and M9 for the drop analysis
export LAYER_PARASITICS_FILE = $(WGE_FLOW)/layer_rc.tcl

# Placement: the top's cells fill about a seventh of its rows; a target
# density of 50% keeps each unit together near its pins instead of spread
# over the spine. At 60% the drain queues, with the hold buffers added
# later, were packed too densely for the detailed router's pin access.
export PLACE_DENSITY              = 0.50

# Slew and capacitance are repaired to 80% and 90% of their limits, at
# placement, after the tree and after global routing: with no margin, 72
# scan-in and register-output pins of the lane feet came out of detailed
# routing at up to 0.409 ns against 0.32 ns at SS (top-route-3).
export SLEW_MARGIN                = 20
export CAP_MARGIN                 = 10
export POST_GLOBAL_PLACE_TCL      = $(WGE_FLOW)/scan_stitch.tcl
export GPL_TIMING_DRIVEN          = 1
export GPL_ROUTABILITY_DRIVEN     = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# Layers: signals to M7, M8 and M9 carry power only
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# Reports
export SKIP_REPORT_METRICS = 0

# Clock tree, routing and GDS
include $(WGE_FLOW)/cts.mk
include $(WGE_FLOW)/route.mk
