# ============================================================================
# rules.mk    Make targets of the lane partition wge_lane
# ============================================================================
# Each stage keeps its database under $(LANE_WORK) and reruns only when its
# own inputs change: lane-synth, lane-floorplan, lane-place, lane-cts,
# lane-grt, lane-route, lane-final, lane-abstract.

LANE_FLOW    := $(ROOT)/flow/wge_lane
LANE_CONFIG  := $(LANE_FLOW)/config.mk
LANE_WORK    := $(BUILD)/wge_lane
LANE_RESULTS := $(call orfs_results,$(LANE_WORK),wge_lane)
LANE_REPORTS := $(call orfs_reports,$(LANE_WORK),wge_lane)
LANE_LOGS    := $(call orfs_logs,$(LANE_WORK),wge_lane)

# Constraints: the flow's (both modes), functional mode for the timing
# report, and the views' (inputs undriven)
LANE_RTL_DIR   ?= $(ROOT)/rtl
LANE_SDC       ?= $(ROOT)/sdc/wge_lane_flow.sdc
LANE_FUNC_SDC  ?= $(ROOT)/sdc/wge_lane_func.sdc
LANE_VIEWS_SDC ?= $(ROOT)/sdc/wge_lane_views.sdc
LANE_SDC_FILES  = $(LANE_SDC) $(wildcard $(dir $(LANE_SDC))wge_lane_*)
LANE_RTL        = $(wildcard $(LANE_RTL_DIR)/wge_lane*.sv) \
                  $(addprefix $(ROOT)/rtl/,wge_bank_ram.sv wge_stream_ram.sv wge_sync.sv wge_clock_gate.sv)
# The lane runs on eight threads whatever the shared default.
LANE_CORES     ?= 8
LANE_VARS       = LANE_RTL_DIR=$(LANE_RTL_DIR) LANE_SDC=$(LANE_SDC) NUM_CORES=$(LANE_CORES)

# $(call lane_flow,TARGETS,DONT_USE)
lane_flow = $(call orfs,$(LANE_CONFIG),$(LANE_WORK),$(1),$(LANE_VARS) DONT_USE_CELLS='$(2)')

# $(call lane_script,SCRIPT,LOG,VARIABLES): a script in the flow's environment
lane_script = $(call lane_flow,run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2) $(3),$(DONT_USE_PNR)) \
                > $(LANE_LOGS)/$(2).make.log 2>&1 || { tail -30 $(LANE_LOGS)/$(2).make.log; exit 1; }

.PHONY: lane lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route \
        lane-final lane-abstract lane-image

# Synthesis to GDS, the views for the top and the layout pictures
lane: lane-place lane-cts lane-grt lane-final lane-abstract lane-image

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
# The reports of each stage are targets of their own, so that a change in
# a report script redoes the report and not the stage.
lane-place: $(LANE_WORK)/placed.odb $(LANE_WORK)/place_timing.txt $(LANE_WORK)/place_cells.txt

$(LANE_WORK)/placed.odb: $(LANE_WORK)/floorplan.odb $(LANE_FLOW)/place.mk \
                         $(LANE_FLOW)/placement.tcl $(LANE_FLOW)/place_repair.tcl \
                         $(COMMON_FLOW)/scan_stitch.tcl
	rm -f $(LANE_RESULTS)/3_*
	$(call lane_flow,do-place,$(DONT_USE_PNR)) \
	  > $(LANE_LOGS)/place.make.log 2>&1 || { tail -30 $(LANE_LOGS)/place.make.log; exit 1; }
	cp $(LANE_REPORTS)/scan_chains.txt $(LANE_WORK)/scan_chains.txt
	cp $(LANE_RESULTS)/3_place.odb $@

$(LANE_WORK)/place_timing.txt: $(LANE_WORK)/placed.odb $(COMMON_FLOW)/timing_report.tcl $(LANE_FUNC_SDC)
	$(call lane_script,$(COMMON_FLOW)/timing_report.tcl,3_6_timing_report,REPORT_ODB=3_place.odb CORNERS=slow REPORT_SDC=$(LANE_FUNC_SDC))
	cp $(LANE_REPORTS)/3_place.timing.txt $@

# $(LANE_WORK)/STAGE_cells.txt: cell count, Vt mix and utilisation of a stage
$(LANE_WORK)/place_cells.txt: $(LANE_WORK)/placed.odb $(COMMON_FLOW)/cell_report.tcl
	$(call lane_script,$(COMMON_FLOW)/cell_report.tcl,3_7_cell_report,REPORT_ODB=3_place.odb)
	cp $(LANE_REPORTS)/3_place.cells.txt $@

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Tree, register-file clocks, constraints against the tree, setup and hold
# repair at both corners (cts.mk)
lane-cts: $(LANE_WORK)/cts.odb $(LANE_WORK)/cts_cells.txt

$(LANE_WORK)/cts.odb: $(LANE_WORK)/placed.odb $(LANE_FLOW)/cts.mk \
                      $(LANE_FLOW)/cts_prepare.tcl $(LANE_FLOW)/cts_repair.tcl $(COMMON_FLOW)/scan_reorder.tcl $(COMMON_FLOW)/macro_clock_pins.tcl \
                      $(COMMON_FLOW)/scan_hold.tcl $(COMMON_FLOW)/timing_summary.tcl $(LANE_SDC_FILES)
	rm -f $(LANE_RESULTS)/4_* $(LANE_REPORTS)/4_*
	$(call lane_flow,do-cts,$(DONT_USE_PNR)) \
	  > $(LANE_LOGS)/cts.make.log 2>&1 || { tail -30 $(LANE_LOGS)/cts.make.log; exit 1; }
	cp $(LANE_REPORTS)/4_cts_summary.txt $(LANE_WORK)/cts_summary.txt
	cp $(LANE_RESULTS)/4_cts.odb $@

$(LANE_WORK)/cts_cells.txt: $(LANE_WORK)/cts.odb $(COMMON_FLOW)/cell_report.tcl
	$(call lane_script,$(COMMON_FLOW)/cell_report.tcl,4_2_cell_report,REPORT_ODB=4_cts.odb)
	cp $(LANE_REPORTS)/4_cts.cells.txt $@

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Global routing is judged on its own: the flow stops there when routing
# overflows, before the long detailed routing.
lane-grt: $(LANE_WORK)/grt.odb

$(LANE_WORK)/grt.odb: $(LANE_WORK)/cts.odb $(LANE_FLOW)/route.mk \
                      $(COMMON_FLOW)/scan_hold.tcl $(COMMON_FLOW)/scan_hold_route.tcl \
                      $(COMMON_FLOW)/grt_summary.tcl $(COMMON_FLOW)/timing_summary.tcl
	rm -f $(LANE_RESULTS)/5_* $(LANE_REPORTS)/5_* $(LANE_REPORTS)/congestion*.rpt
	$(call lane_flow,do-5_1_grt,$(DONT_USE_PNR)) \
	  > $(LANE_LOGS)/grt.make.log 2>&1 || { tail -30 $(LANE_LOGS)/grt.make.log; exit 1; }
	sed -n '/Final congestion report/,/Total wirelength/p' $(LANE_LOGS)/5_1_grt.log \
	  | tail -12 > $(LANE_WORK)/grt_congestion.txt
	cat $(LANE_WORK)/grt_congestion.txt
	cp $(LANE_REPORTS)/5_1_grt_summary.txt $(LANE_WORK)/grt_summary.txt
	cp $(LANE_RESULTS)/5_1_grt.odb $@

# Detailed routing, the antenna check and filler cells
lane-route: $(LANE_WORK)/routed.odb

$(LANE_WORK)/routed.odb: $(LANE_WORK)/grt.odb
	rm -f $(LANE_RESULTS)/5_2_* $(LANE_RESULTS)/5_3_* $(LANE_RESULTS)/5_route.*
	$(call lane_flow,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(DONT_USE_PNR)) \
	  > $(LANE_LOGS)/route.make.log 2>&1 || { tail -30 $(LANE_LOGS)/route.make.log; exit 1; }
	cp $(LANE_RESULTS)/5_route.odb $@

# ----------------------------------------------------------------------------
# Final database, extraction, reports and GDS
# ----------------------------------------------------------------------------
# The final report draws its pictures with the GUI off screen.
lane-final: $(LANE_WORK)/final.gds $(LANE_WORK)/final_cells.txt

$(LANE_WORK)/final_pre_eco.odb: $(LANE_WORK)/routed.odb $(COMMON_FLOW)/final_summary.tcl
	rm -f $(LANE_RESULTS)/6_*
	$(call lane_flow,do-final,$(DONT_USE_PNR)) QT_QPA_PLATFORM=offscreen \
	  > $(LANE_LOGS)/final.make.log 2>&1 || { tail -30 $(LANE_LOGS)/final.make.log; exit 1; }
	cp $(LANE_REPORTS)/6_final_summary.txt $(LANE_WORK)/final_pre_eco_summary.txt
	cp $(LANE_RESULTS)/6_final.spef $(LANE_WORK)/final_pre_eco.spef
	cp $(LANE_RESULTS)/6_final.sdc $(LANE_WORK)/final_pre_eco.sdc
	cp $(LANE_RESULTS)/6_final.odb $@

# ECO on the routed lane with its extracted parasitics, as at the top: setup
# and hold at the margins below, the changed nets routed again, then the
# final report once more. Detailed routing can lose setup on a long net
# that global routing estimated short: lane-route-4 went from -3.5 ps after
# global routing to -22.0 ps on a 70-fanout net of the matcher.
LANE_ECO_SETUP_MARGIN ?= 5
LANE_ECO_HOLD_MARGIN  ?= 8

$(LANE_WORK)/final.odb: $(LANE_WORK)/final_pre_eco.odb $(COMMON_FLOW)/eco.tcl $(COMMON_FLOW)/clock_rules.tcl $(COMMON_FLOW)/timing_summary.tcl
	rm -f $(LANE_RESULTS)/6_1_fill.* $(LANE_RESULTS)/6_final.* $(LANE_REPORTS)/6_eco_*
	cp $< $(LANE_RESULTS)/6_eco_in.odb
	cp $(LANE_WORK)/final_pre_eco.sdc $(LANE_RESULTS)/6_eco_in.sdc
	$(call lane_script,$(COMMON_FLOW)/eco.tcl,6_eco,ECO_INPUT_ODB=6_eco_in.odb ECO_INPUT_SDC=6_eco_in.sdc \
	  ECO_INPUT_SPEF=$(LANE_WORK)/final_pre_eco.spef ECO_OUTPUT_ODB=$(LANE_RESULTS)/6_1_fill.odb \
	  ECO_SETUP_MARGIN=$(LANE_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(LANE_ECO_HOLD_MARGIN))
	cp $(LANE_REPORTS)/6_eco_summary.txt $(LANE_WORK)/eco_summary.txt
	cat $(LANE_WORK)/eco_summary.txt
	$(call lane_flow,do-6_final.sdc do-6_report,$(DONT_USE_PNR)) QT_QPA_PLATFORM=offscreen \
	  > $(LANE_LOGS)/final_eco.make.log 2>&1 || { tail -30 $(LANE_LOGS)/final_eco.make.log; exit 1; }
	cp $(LANE_REPORTS)/6_final_summary.txt $(LANE_WORK)/final_summary.txt
	cp $(LANE_RESULTS)/6_final.v $(LANE_WORK)/final.v
	cp $(LANE_RESULTS)/6_final.spef $(LANE_WORK)/final.spef
	cp $(LANE_RESULTS)/6_final.odb $@

$(LANE_WORK)/final_cells.txt: $(LANE_WORK)/final.odb $(COMMON_FLOW)/cell_report.tcl
	$(call lane_script,$(COMMON_FLOW)/cell_report.tcl,6_2_cell_report,REPORT_ODB=6_final.odb)
	cp $(LANE_REPORTS)/6_final.cells.txt $@

$(LANE_WORK)/final.gds: $(LANE_WORK)/final.odb
	$(call lane_flow,do-gds,$(DONT_USE_PNR)) \
	  > $(LANE_LOGS)/gds.make.log 2>&1 || { tail -30 $(LANE_LOGS)/gds.make.log; exit 1; }
	cp $(LANE_RESULTS)/6_final.gds $@

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------
lane-image: $(ROOT)/doc/images/wge_lane_placed.png $(ROOT)/doc/images/wge_lane_routed.png

$(ROOT)/doc/images/wge_lane_placed.png: $(LANE_WORK)/placed.odb $(COMMON_FLOW)/layout_image.tcl
	$(call layout_image,$(LANE_WORK)/image.log,IMAGE_ODB=$< IMAGE_PNG=$(LANE_WORK)/wge_lane_placed.png)
	mkdir -p $(dir $@)
	cp $(LANE_WORK)/wge_lane_placed.png $@

$(ROOT)/doc/images/wge_lane_routed.png: $(LANE_WORK)/final.odb $(COMMON_FLOW)/layout_image.tcl
	$(call layout_image,$(LANE_WORK)/image_routed.log,IMAGE_ODB=$< IMAGE_PNG=$(LANE_WORK)/wge_lane_routed.png IMAGE_ROUTING=1 IMAGE_PIXELS=800)
	mkdir -p $(dir $@)
	cp $(LANE_WORK)/wge_lane_routed.png $@

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------
# From the final database and its extracted parasitics, with the clock
# propagated, so that every arc carries the tree's insertion delay and the
# top can balance its own tree to it. One session a corner: with several
# corners loaded, the fast model would take the slow corner's
# clock-to-output and hide hold at the top. The LEF is written with the
# slow corner.
LANE_ABSTRACT := $(LANE_WORK)/abstract
LANE_CORNERS  := slow typical fast

lane-abstract: $(LANE_ABSTRACT)/wge_lane.lef $(LANE_CORNERS:%=$(LANE_ABSTRACT)/wge_lane_%.lib)

$(LANE_ABSTRACT)/wge_lane_%.lib: $(LANE_WORK)/final.odb $(COMMON_FLOW)/abstract.tcl $(LANE_SDC_FILES)
	mkdir -p $(LANE_ABSTRACT)
	$(call lane_script,$(COMMON_FLOW)/abstract.tcl,7_abstract_$*, \
	  CORNERS=$* ABSTRACT_ODB=$< ABSTRACT_DIR=$(LANE_ABSTRACT) ABSTRACT_CORNER=$* \
	  ABSTRACT_SDC=$(LANE_VIEWS_SDC) ABSTRACT_CLOCKS=propagated \
	  ABSTRACT_SPEF=$(LANE_WORK)/final.spef)

$(LANE_ABSTRACT)/wge_lane.lef: $(LANE_ABSTRACT)/wge_lane_slow.lib
