# =============================================================================
# rules.mk    Top-level flow: synthesis to GDS and pictures
# =============================================================================
# Each stage keeps its database under $(WGE_WORK) and reruns only when its
# own inputs change: top-synth, top-floorplan, top-place, top-cts,
# top-route, top-final (with top-eco). The lane comes in as the lane flow's
# abstract (LEF and Liberty) and, for the GDS, its layout.

WGE_FLOW_DIR := $(ROOT)/flow/wge
WGE_CONFIG   := $(WGE_FLOW_DIR)/config.mk
WGE_WORK     := $(BUILD)/wge
WGE_RESULTS  := $(WGE_WORK)/results/asap7/wge/base
WGE_REPORTS  := $(WGE_WORK)/reports/asap7/wge/base
WGE_LOGS     := $(WGE_WORK)/logs/asap7/wge/base

# Threads of every top stage: results repeat exactly only at one count
WGE_CORES    ?= 8

WGE_SDC      ?= $(ROOT)/sdc/wge_flow.sdc
WGE_FUNC_SDC ?= $(ROOT)/sdc/wge_func.sdc
WGE_VARS      = WGE_ROOT=$(ROOT) WGE_BUILD=$(BUILD) SDC_FILE=$(WGE_SDC) $(WGE_OVERRIDES)

# $(call wge_flow,TARGETS,DONT_USE)
wge_flow = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
             DESIGN_CONFIG=$(WGE_CONFIG) WORK_HOME=$(WGE_WORK) FLOW_VARIANT=base \
             NUM_CORES=$(WGE_CORES) PYTHON_EXE=$(FLOW_PYTHON) $(WGE_VARS) \
             DONT_USE_CELLS='$(2)' $(1)

# $(call wge_script,SCRIPT,LOG,VARIABLES): a script in the flow's environment
wge_script = $(call wge_flow,run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2) $(3),$(DONT_USE_PNR)) \
               > $(WGE_LOGS)/$(2).make.log 2>&1 || { tail -30 $(WGE_LOGS)/$(2).make.log; exit 1; }

# The top's RTL, without the lane's, which comes in as its abstract
WGE_RTL          = $(filter-out $(ROOT)/rtl/wge_lane% $(ROOT)/rtl/wge_bank_ram.sv $(ROOT)/rtl/wge_stream_ram.sv, \
                     $(wildcard $(ROOT)/rtl/*.sv))
WGE_LANE_VIEWS   = $(addprefix $(BUILD)/wge_lane/abstract/,wge_lane.lef wge_lane_slow.lib wge_lane_fast.lib)
WGE_SENSOR_VIEWS = $(addprefix $(ROOT)/views/,wge_sensor.lef wge_sensor_slow.lib wge_sensor_fast.lib)
WGE_LANE_GDS     = $(BUILD)/wge_lane/final.gds
WGE_LANE_CLOCK   = $(BUILD)/wge_lane/abstract/wge_lane_slow.clock

.PHONY: top top-synth top-floorplan top-place top-bumps top-image top-cts top-route top-final top-eco

top: top-final top-bumps top-image

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
top-synth: $(WGE_WORK)/synth.v

$(WGE_WORK)/synth.v: $(WGE_RTL) $(WGE_SDC) $(WGE_CONFIG) $(WGE_LANE_VIEWS) $(WGE_SENSOR_VIEWS) \
                     $(COMMON_FLOW)/synth.tcl $(COMMON_FLOW)/clock_gate_map.v
	mkdir -p $(WGE_LOGS)
	rm -f $(WGE_RESULTS)/1_* $(WGE_RESULTS)/clock_period.txt
	$(call wge_flow,do-yosys-canonicalize do-yosys do-1_synth,$(DONT_USE_SYNTH)) \
	  > $(WGE_LOGS)/synth.make.log 2>&1 || { tail -30 $(WGE_LOGS)/synth.make.log; exit 1; }
	$(call wge_script,$(COMMON_FLOW)/cell_report.tcl,1_3_cell_report,REPORT_ODB=1_synth.odb)
	cp $(WGE_REPORTS)/1_synth.cells.txt $(WGE_WORK)/synth_cells.txt
	cat $(WGE_WORK)/synth_cells.txt
	cp $(WGE_RESULTS)/1_synth.odb $(WGE_WORK)/synth.odb
	cp $(WGE_RESULTS)/1_2_yosys.v $@

# -----------------------------------------------------------------------------
# Floorplan: outline, lanes, sensor, pins, scan swap, taps and power grid
# -----------------------------------------------------------------------------
top-floorplan: $(WGE_WORK)/floorplan.odb

$(WGE_WORK)/floorplan.odb: $(WGE_WORK)/synth.v $(WGE_CONFIG) $(WGE_FLOW_DIR)/floorplan.tcl \
                           $(WGE_FLOW_DIR)/layer_rc.tcl \
                           $(WGE_FLOW_DIR)/pdn.tcl $(WGE_FLOW_DIR)/sensor_rail.tcl \
                           $(WGE_FLOW_DIR)/supply_shapes.tcl \
                           $(WGE_FLOW_DIR)/bumps.tcl $(COMMON_FLOW)/scan_swap.tcl
	rm -f $(WGE_RESULTS)/2_*
	$(call wge_flow,do-floorplan,$(DONT_USE_PNR)) \
	  > $(WGE_LOGS)/floorplan.make.log 2>&1 || { tail -30 $(WGE_LOGS)/floorplan.make.log; exit 1; }
	cp $(WGE_RESULTS)/2_floorplan.odb $@

# -----------------------------------------------------------------------------
# Bump pads and the drop analysis's feed points
# -----------------------------------------------------------------------------
top-bumps: $(WGE_WORK)/bumps.txt

$(WGE_WORK)/bumps.txt: $(WGE_WORK)/floorplan.odb $(WGE_FLOW_DIR)/bumps.tcl
	$(call wge_script,$(WGE_FLOW_DIR)/bumps.tcl,2_5_bumps,WGE_BUMP_ODB=$< WGE_BUMP_FILE=$@)
	grep "wge bumps" $(WGE_LOGS)/2_5_bumps.log

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
top-place: $(WGE_WORK)/placed.odb

$(WGE_WORK)/placed.odb: $(WGE_WORK)/floorplan.odb $(WGE_CONFIG) $(WGE_FLOW_DIR)/scan_stitch.tcl \
                        $(WGE_FLOW_DIR)/place_report.tcl $(WGE_FUNC_SDC) \
                        $(COMMON_FLOW)/timing_report.tcl $(COMMON_FLOW)/cell_report.tcl
	rm -f $(WGE_RESULTS)/3_*
	$(call wge_flow,do-place,$(DONT_USE_PNR)) \
	  > $(WGE_LOGS)/place.make.log 2>&1 || { tail -30 $(WGE_LOGS)/place.make.log; exit 1; }
	$(call wge_script,$(COMMON_FLOW)/timing_report.tcl,3_6_timing_report,REPORT_ODB=3_place.odb CORNERS=slow REPORT_SDC=$(WGE_FUNC_SDC))
	$(call wge_script,$(COMMON_FLOW)/cell_report.tcl,3_7_cell_report,REPORT_ODB=3_place.odb)
	$(call wge_script,$(WGE_FLOW_DIR)/place_report.tcl,3_8_place_report,REPORT_ODB=3_place.odb CORNERS=slow REPORT_SDC=$(WGE_FUNC_SDC))
	cp $(WGE_REPORTS)/3_place.timing.txt $(WGE_WORK)/place_timing.txt
	cp $(WGE_REPORTS)/3_place.cells.txt $(WGE_WORK)/place_cells.txt
	cp $(WGE_REPORTS)/3_place.floorplan.txt $(WGE_WORK)/place_floorplan.txt
	sed -n '/^Layer .*Resource .*Demand/,/^Total/p' $(WGE_LOGS)/3_8_place_report.log >> $(WGE_WORK)/place_floorplan.txt
	cat $(WGE_WORK)/place_timing.txt $(WGE_WORK)/place_floorplan.txt
	cp $(WGE_RESULTS)/3_place.odb $@

# -----------------------------------------------------------------------------
# Clock tree: the top's tree, the lanes' chains balanced to the lanes'
# insertion delay, constraints against the tree, repair at both corners
# -----------------------------------------------------------------------------
top-cts: $(WGE_WORK)/cts.odb

$(WGE_WORK)/cts.odb: $(WGE_WORK)/placed.odb $(WGE_CONFIG) $(WGE_FLOW_DIR)/cts.mk \
                     $(WGE_FLOW_DIR)/cts_prepare.tcl $(WGE_FLOW_DIR)/cts_repair.tcl $(COMMON_FLOW)/scan_reorder.tcl $(COMMON_FLOW)/macro_clock_pins.tcl \
                     $(COMMON_FLOW)/clock_rules.tcl \
                     $(WGE_FLOW_DIR)/cts_balance.tcl $(WGE_FLOW_DIR)/clock_tree.tcl $(COMMON_FLOW)/scan_hold.tcl \
                     $(COMMON_FLOW)/timing_summary.tcl $(WGE_LANE_VIEWS)
	rm -f $(WGE_RESULTS)/4_* $(WGE_REPORTS)/4_*
	$(call wge_flow,do-cts,$(DONT_USE_PNR)) \
	  > $(WGE_LOGS)/cts.make.log 2>&1 || { tail -30 $(WGE_LOGS)/cts.make.log; exit 1; }
	$(call wge_script,$(COMMON_FLOW)/cell_report.tcl,4_2_cell_report,REPORT_ODB=4_cts.odb)
	cp $(WGE_REPORTS)/4_cts_summary.txt $(WGE_WORK)/cts_summary.txt
	cp $(WGE_REPORTS)/4_cts.cells.txt $(WGE_WORK)/cts_cells.txt
	cat $(WGE_WORK)/cts_summary.txt
	cp $(WGE_RESULTS)/4_cts.odb $@

# -----------------------------------------------------------------------------
# Routing: global routing is judged on its own before the long detailed
# routing; then detailed routing and filler cells
# -----------------------------------------------------------------------------
top-route: $(WGE_WORK)/routed.odb

$(WGE_WORK)/grt.odb: $(WGE_WORK)/cts.odb $(WGE_FLOW_DIR)/route.mk $(WGE_FLOW_DIR)/fastroute.tcl $(COMMON_FLOW)/scan_hold.tcl \
                     $(COMMON_FLOW)/grt_summary.tcl $(COMMON_FLOW)/timing_summary.tcl
	rm -f $(WGE_RESULTS)/5_* $(WGE_REPORTS)/5_* $(WGE_REPORTS)/congestion*.rpt
	$(call wge_flow,do-5_1_grt,$(DONT_USE_PNR)) \
	  > $(WGE_LOGS)/grt.make.log 2>&1 || { tail -30 $(WGE_LOGS)/grt.make.log; exit 1; }
	sed -n '/Final congestion report/,/Total wirelength/p' $(WGE_LOGS)/5_1_grt.log \
	  > $(WGE_WORK)/grt_congestion.txt
	cat $(WGE_WORK)/grt_congestion.txt
	cp $(WGE_REPORTS)/5_1_grt_summary.txt $(WGE_WORK)/grt_summary.txt
	cp $(WGE_RESULTS)/5_1_grt.odb $@

$(WGE_WORK)/routed.odb: $(WGE_WORK)/grt.odb
	rm -f $(WGE_RESULTS)/5_2_* $(WGE_RESULTS)/5_3_* $(WGE_RESULTS)/5_route.*
	$(call wge_flow,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(DONT_USE_PNR)) \
	  > $(WGE_LOGS)/route.make.log 2>&1 || { tail -30 $(WGE_LOGS)/route.make.log; exit 1; }
	cp $(WGE_RESULTS)/5_route.odb $@

# -----------------------------------------------------------------------------
# Final database, extraction and reports; then the ECO on the routed top
# with its extracted parasitics, and the final report again
# -----------------------------------------------------------------------------
top-final: $(WGE_WORK)/final.gds
top-eco: $(WGE_WORK)/final.odb

$(WGE_WORK)/final_pre_eco.odb: $(WGE_WORK)/routed.odb $(COMMON_FLOW)/final_summary.tcl $(WGE_FLOW_DIR)/final_prepare.tcl
	rm -f $(WGE_RESULTS)/6_*
	$(call wge_flow,do-final,$(DONT_USE_PNR)) QT_QPA_PLATFORM=offscreen \
	  > $(WGE_LOGS)/final.make.log 2>&1 || { tail -30 $(WGE_LOGS)/final.make.log; exit 1; }
	cp $(WGE_REPORTS)/6_final_summary.txt $(WGE_WORK)/final_pre_eco_summary.txt
	cp $(WGE_RESULTS)/6_final.spef $(WGE_WORK)/final_pre_eco.spef
	cp $(WGE_RESULTS)/6_final.sdc $(WGE_WORK)/final_pre_eco.sdc
	cp $(WGE_RESULTS)/6_final.odb $@

# The ECO repairs setup and hold on extracted parasitics, where 5 ps
# covers the difference between the flow's and sign-off's timing of the
# same SPEF. Hold takes 10 ps, so that flat timing across both levels keeps
# 5 ps at FF on any machine: at 5 ps sign-off read 3.7 ps (top-route-6), at
# 8 ps 4.8 ps (top-route-9), and a rebuild of top-route-9 on another
# machine read 0.9 ps less.
# WGE_ECO_SIGNAL_REPAIR = 0 leaves the signal nets as routed;
# WGE_ECO_FULL_REROUTE = 1 routes every signal net again from its guides.
# Routing only the changed nets stalled on top-route-11: after a pin
# without access point (DRT-1231) and the retry, 64 passes left 1,719
# markers across the die. Every signal net is routed again from its guides,
# the remedy that the kit's notes give for that stop, and the stage fails
# if the ECO's routing leaves any marker.
WGE_ECO_SETUP_MARGIN  ?= 5
WGE_ECO_HOLD_MARGIN   ?= 10
WGE_ECO_SIGNAL_REPAIR ?= 1
WGE_ECO_FULL_REROUTE  ?= 1

$(WGE_WORK)/final_eco1.odb: $(WGE_WORK)/final_pre_eco.odb $(COMMON_FLOW)/eco.tcl $(COMMON_FLOW)/clock_rules.tcl $(WGE_FLOW_DIR)/supply_shapes.tcl \
                      $(WGE_FLOW_DIR)/eco_supply.tcl $(WGE_FLOW_DIR)/eco_sensor.tcl \
                      $(WGE_FLOW_DIR)/eco_pre_repair.tcl $(WGE_FLOW_DIR)/eco_clock_slew.tcl \
                      $(WGE_FLOW_DIR)/eco_clock.tcl $(WGE_FLOW_DIR)/clock_tree.tcl $(WGE_LANE_CLOCK) \
                      $(COMMON_FLOW)/timing_summary.tcl
	rm -f $(WGE_RESULTS)/6_1_fill.* $(WGE_RESULTS)/6_final.* $(WGE_REPORTS)/6_eco_*
	cp $< $(WGE_RESULTS)/6_eco_in.odb
	cp $(WGE_WORK)/final_pre_eco.sdc $(WGE_RESULTS)/6_eco_in.sdc
	$(call wge_script,$(COMMON_FLOW)/eco.tcl,6_eco,ECO_INPUT_ODB=6_eco_in.odb ECO_INPUT_SDC=6_eco_in.sdc \
	  ECO_INPUT_SPEF=$(WGE_WORK)/final_pre_eco.spef ECO_OUTPUT_ODB=$(WGE_RESULTS)/6_1_fill.odb \
	  ECO_SETUP_MARGIN=$(WGE_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(WGE_ECO_HOLD_MARGIN) \
	  ECO_SIGNAL_REPAIR=$(WGE_ECO_SIGNAL_REPAIR) ECO_FULL_REROUTE=$(WGE_ECO_FULL_REROUTE) \
	  ECO_SUPPLY_TCL=$(WGE_FLOW_DIR)/eco_supply.tcl ECO_CLOCK_TCL=$(WGE_FLOW_DIR)/eco_clock.tcl \
	  ECO_PRE_REPAIR_TCL=$(WGE_FLOW_DIR)/eco_pre_repair.tcl)
	cp $(WGE_REPORTS)/6_eco_summary.txt $(WGE_WORK)/eco_summary.txt
	cp $(WGE_REPORTS)/6_eco_clock_slew.txt $(WGE_WORK)/eco_clock_slew.txt
	cat $(WGE_WORK)/eco_summary.txt
	@test -f $(WGE_REPORTS)/6_eco_route_drc.rpt && ! grep -q 'violation type' $(WGE_REPORTS)/6_eco_route_drc.rpt \
	  || { echo "The ECO's routing left $$(grep -c 'violation type' $(WGE_REPORTS)/6_eco_route_drc.rpt) markers ($(WGE_REPORTS)/6_eco_route_drc.rpt)"; exit 1; }
	$(call wge_flow,do-6_final.sdc do-6_report,$(DONT_USE_PNR)) QT_QPA_PLATFORM=offscreen \
	  > $(WGE_LOGS)/final_eco.make.log 2>&1 || { tail -30 $(WGE_LOGS)/final_eco.make.log; exit 1; }
	cp $(WGE_REPORTS)/6_final_summary.txt $(WGE_WORK)/final_eco1_summary.txt
	cp $(WGE_RESULTS)/6_final.spef $(WGE_WORK)/final_eco1.spef
	cp $(WGE_RESULTS)/6_final.sdc $(WGE_WORK)/final_eco1.sdc
	cp $(WGE_RESULTS)/6_final.odb $@


# The first ECO times the nets that it adds without wire. On its layout's
# extracted parasitics, where those nets have their wires, FF hold misses
# under the ECO's hold margin are mended by moving cells of their paths to
# a slower threshold voltage (flow/wge/eco_hold_swap.tcl), which changes no
# wire. On top-route-12 an ECO that added hold buffers there and routed
# the changed nets again left 289 markers around the operand port.
$(WGE_WORK)/final.odb: $(WGE_WORK)/final_eco1.odb $(WGE_FLOW_DIR)/eco_hold_swap.tcl $(COMMON_FLOW)/timing_summary.tcl
	rm -f $(WGE_RESULTS)/6_1_fill.* $(WGE_RESULTS)/6_final.* $(WGE_REPORTS)/6_eco_hold_swap*
	cp $< $(WGE_RESULTS)/6_swap_in.odb
	cp $(WGE_WORK)/final_eco1.sdc $(WGE_RESULTS)/6_swap_in.sdc
	cp $(WGE_WORK)/final_eco1.sdc $(WGE_RESULTS)/6_1_fill.sdc
	$(call wge_script,$(WGE_FLOW_DIR)/eco_hold_swap.tcl,6_eco_hold_swap,SWAP_INPUT_ODB=6_swap_in.odb \
	  SWAP_INPUT_SDC=6_swap_in.sdc SWAP_INPUT_SPEF=$(WGE_WORK)/final_eco1.spef \
	  SWAP_OUTPUT_ODB=$(WGE_RESULTS)/6_1_fill.odb \
	  SWAP_HOLD_MARGIN=$(WGE_ECO_HOLD_MARGIN) SWAP_SETUP_MARGIN=$(WGE_ECO_SETUP_MARGIN))
	cp $(WGE_REPORTS)/6_eco_hold_swap.txt $(WGE_WORK)/eco_hold_swap.txt
	cp $(WGE_REPORTS)/6_eco_hold_swap_summary.txt $(WGE_WORK)/eco_hold_swap_summary.txt
	grep "FLW-1003" $(WGE_LOGS)/6_eco_hold_swap.log
	$(call wge_flow,do-6_final.sdc do-6_report,$(DONT_USE_PNR)) QT_QPA_PLATFORM=offscreen \
	  > $(WGE_LOGS)/final_swap.make.log 2>&1 || { tail -30 $(WGE_LOGS)/final_swap.make.log; exit 1; }
	$(call wge_script,$(COMMON_FLOW)/cell_report.tcl,6_2_cell_report,REPORT_ODB=6_final.odb)
	cp $(WGE_REPORTS)/6_final_summary.txt $(WGE_WORK)/final_summary.txt
	cp $(WGE_REPORTS)/6_final.cells.txt $(WGE_WORK)/final_cells.txt
	cp $(WGE_RESULTS)/6_final.v $(WGE_WORK)/final.v
	cp $(WGE_RESULTS)/6_final.spef $(WGE_WORK)/final.spef
	cp $(WGE_RESULTS)/6_final.odb $@

# The lane's mean insertion is written beside its slow view
$(WGE_LANE_CLOCK): $(BUILD)/wge_lane/abstract/wge_lane_slow.lib ;

$(WGE_WORK)/final.gds: $(WGE_WORK)/final.odb $(WGE_LANE_GDS)
	$(call wge_flow,do-gds,$(DONT_USE_PNR)) \
	  > $(WGE_LOGS)/gds.make.log 2>&1 || { tail -30 $(WGE_LOGS)/gds.make.log; exit 1; }
	cp $(WGE_RESULTS)/6_final.gds $@

# -----------------------------------------------------------------------------
# Layout picture
# -----------------------------------------------------------------------------
top-image: $(ROOT)/doc/images/wge_placed.png $(ROOT)/doc/images/wge_routed.png

$(ROOT)/doc/images/wge_placed.png: $(WGE_WORK)/placed.odb $(WGE_FLOW_DIR)/picture.tcl
	mkdir -p $(dir $@)
	env QT_QPA_PLATFORM=offscreen IMAGE_ODB=$< IMAGE_PNG=$@ openroad -no_init -no_splash \
	  -threads $(WGE_CORES) -exit $(WGE_FLOW_DIR)/picture.tcl > $(WGE_LOGS)/3_9_image.log 2>&1 \
	  || { tail -20 $(WGE_LOGS)/3_9_image.log; exit 1; }

$(ROOT)/doc/images/wge_routed.png: $(WGE_WORK)/final.odb $(COMMON_FLOW)/layout_image.tcl
	mkdir -p $(dir $@)
	env QT_QPA_PLATFORM=offscreen IMAGE_ODB=$< IMAGE_PNG=$@ IMAGE_ROUTING=1 openroad -no_init -no_splash \
	  -threads $(WGE_CORES) -exit $(COMMON_FLOW)/layout_image.tcl > $(WGE_LOGS)/6_9_image.log 2>&1 \
	  || { tail -20 $(WGE_LOGS)/6_9_image.log; exit 1; }
