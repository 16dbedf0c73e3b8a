# ============================================================================
# rules.mk    Make targets of the lane partition wge_lane
# ============================================================================
# Each stage keeps its database under $(LANE_WORK) and reruns only when its
# own inputs change: lane-synth, lane-floorplan, lane-place, lane-abstract.

LANE_FLOW    := $(ROOT)/flow/wge_lane
LANE_CONFIG  := $(LANE_FLOW)/config.mk
LANE_WORK    := $(BUILD)/wge_lane
LANE_RESULTS := $(call orfs_results,$(LANE_WORK),wge_lane)
LANE_REPORTS := $(call orfs_reports,$(LANE_WORK),wge_lane)
LANE_LOGS    := $(call orfs_logs,$(LANE_WORK),wge_lane)

# Constraints: the flow's (both modes), functional mode for the timing
# report, and the views' (no driver on the clock port)
LANE_RTL_DIR   ?= $(ROOT)/rtl
LANE_SDC       ?= $(ROOT)/sdc/wge_lane_flow.sdc
LANE_FUNC_SDC  ?= $(ROOT)/sdc/wge_lane_func.sdc
LANE_VIEWS_SDC ?= $(ROOT)/sdc/wge_lane_views.sdc
LANE_SDC_FILES  = $(LANE_SDC) $(wildcard $(dir $(LANE_SDC))wge_lane_*)
LANE_RTL        = $(wildcard $(LANE_RTL_DIR)/wge_lane*.sv) \
                  $(addprefix $(ROOT)/rtl/,wge_bank_ram.sv wge_stream_ram.sv wge_sync.sv wge_clock_gate.sv)
LANE_VARS       = LANE_RTL_DIR=$(LANE_RTL_DIR) LANE_SDC=$(LANE_SDC)

# $(call lane_flow,TARGETS,DONT_USE)
lane_flow = $(call orfs,$(LANE_CONFIG),$(LANE_WORK),$(1),$(LANE_VARS) DONT_USE_CELLS='$(2)')

# $(call lane_script,SCRIPT,LOG,VARIABLES): a script in the flow's environment
lane_script = $(call lane_flow,run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2) $(3),$(DONT_USE_PNR)) \
                > $(LANE_LOGS)/$(2).make.log 2>&1 || { tail -30 $(LANE_LOGS)/$(2).make.log; exit 1; }

.PHONY: lane lane-synth lane-floorplan lane-place lane-abstract lane-image

# The flow currently goes as far as placement and the abstract.
lane: lane-abstract lane-image

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
lane-synth: $(LANE_WORK)/synth.v

$(LANE_WORK)/synth.v: $(LANE_RTL) $(LANE_SDC_FILES) $(LANE_CONFIG) \
                      $(COMMON_FLOW)/synth.tcl $(COMMON_FLOW)/clock_gate_map.v
	@test -n "$(wildcard $(LANE_RTL_DIR)/wge_lane.sv)" || { echo "No lane RTL in $(LANE_RTL_DIR)"; exit 1; }
	@test -f $(LANE_SDC) || { echo "No lane SDC at $(LANE_SDC)"; exit 1; }
	mkdir -p $(LANE_LOGS)
	rm -f $(LANE_RESULTS)/1_* $(LANE_RESULTS)/clock_period.txt
	$(call lane_flow,do-yosys-canonicalize do-yosys do-1_synth,$(DONT_USE_SYNTH)) \
	  > $(LANE_LOGS)/synth.make.log 2>&1 || { tail -30 $(LANE_LOGS)/synth.make.log; exit 1; }
	$(call lane_script,$(COMMON_FLOW)/cell_report.tcl,1_3_cell_report,REPORT_ODB=1_synth.odb)
	cp $(LANE_REPORTS)/1_synth.cells.txt $(LANE_WORK)/synth_cells.txt
	cat $(LANE_WORK)/synth_cells.txt
	cp $(LANE_RESULTS)/1_2_yosys.v $@

# ----------------------------------------------------------------------------
# Floorplan, macros, taps, scan swap and power grid
# ----------------------------------------------------------------------------
lane-floorplan: $(LANE_WORK)/floorplan.odb

$(LANE_WORK)/floorplan.odb: $(LANE_WORK)/synth.v $(LANE_FLOW)/floorplan.mk \
                            $(LANE_FLOW)/floorplan.tcl $(LANE_FLOW)/pdn.tcl \
                            $(COMMON_FLOW)/scan_swap.tcl
	rm -f $(LANE_RESULTS)/2_*
	$(call lane_flow,do-floorplan,$(DONT_USE_PNR)) \
	  > $(LANE_LOGS)/floorplan.make.log 2>&1 || { tail -30 $(LANE_LOGS)/floorplan.make.log; exit 1; }
	cp $(LANE_RESULTS)/2_floorplan.odb $@

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
lane-place: $(LANE_WORK)/placed.odb

$(LANE_WORK)/placed.odb: $(LANE_WORK)/floorplan.odb $(LANE_FLOW)/place.mk \
                         $(LANE_FLOW)/placement.tcl $(LANE_FLOW)/place_repair.tcl \
                         $(COMMON_FLOW)/scan_stitch.tcl \
                         $(COMMON_FLOW)/timing_report.tcl $(LANE_FUNC_SDC) \
                         $(COMMON_FLOW)/cell_report.tcl
	rm -f $(LANE_RESULTS)/3_*
	$(call lane_flow,do-place,$(DONT_USE_PNR)) \
	  > $(LANE_LOGS)/place.make.log 2>&1 || { tail -30 $(LANE_LOGS)/place.make.log; exit 1; }
	$(call lane_script,$(COMMON_FLOW)/timing_report.tcl,3_6_timing_report,REPORT_ODB=3_place.odb CORNERS=slow REPORT_SDC=$(LANE_FUNC_SDC))
	$(call lane_script,$(COMMON_FLOW)/cell_report.tcl,3_7_cell_report,REPORT_ODB=3_place.odb)
	cp $(LANE_REPORTS)/3_place.timing.txt $(LANE_WORK)/place_timing.txt
	cp $(LANE_REPORTS)/3_place.cells.txt $(LANE_WORK)/place_cells.txt
	cp $(LANE_REPORTS)/scan_chains.txt $(LANE_WORK)/scan_chains.txt
	cp $(LANE_RESULTS)/3_place.odb $@

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
lane-image: $(LANE_WORK)/wge_lane_placed.png

$(LANE_WORK)/wge_lane_placed.png: $(LANE_WORK)/placed.odb $(COMMON_FLOW)/layout_image.tcl
	$(call layout_image,$(LANE_WORK)/image.log,IMAGE_ODB=$< IMAGE_PNG=$@)
	mkdir -p $(ROOT)/doc/images
	cp $@ $(ROOT)/doc/images/wge_lane_placed.png

# ----------------------------------------------------------------------------
# Abstract for the top
# ----------------------------------------------------------------------------
# One session a corner: with both corners loaded, the fast model would take
# the slow corner's clock-to-output.
LANE_ABSTRACT := $(LANE_WORK)/abstract

lane-abstract: $(LANE_ABSTRACT)/wge_lane.lef \
               $(LANE_ABSTRACT)/wge_lane_slow.lib $(LANE_ABSTRACT)/wge_lane_fast.lib

$(LANE_ABSTRACT)/wge_lane_%.lib: $(LANE_WORK)/placed.odb $(COMMON_FLOW)/abstract.tcl $(LANE_VIEWS_SDC)
	mkdir -p $(LANE_ABSTRACT)
	$(call lane_script,$(COMMON_FLOW)/abstract.tcl,7_abstract_$*, \
	  CORNERS=$* ABSTRACT_ODB=$< ABSTRACT_DIR=$(LANE_ABSTRACT) ABSTRACT_CORNER=$* \
	  ABSTRACT_SDC=$(LANE_VIEWS_SDC) ABSTRACT_CLOCKS=ideal)

$(LANE_ABSTRACT)/wge_lane.lef: $(LANE_ABSTRACT)/wge_lane_slow.lib
