# ============================================================================
# rules.mk    Project checks beside sign-off
# ============================================================================
# Included by the root Makefile after the flow and bench rules, which define
# ROOT, BUILD and FLOW_HOME. Every check prints PASS, FAIL and NOTE lines,
# ends with 'N passed, N failed' and exits non-zero on any failure.
#   checks-ci   floorplan and scan targets of the placed levels, SLVT share,
#               channel widths, bump feed points and the four-state reset run
#   checks      the same on the final layouts, then scan flush of both
#               levels, IR shares, flat timing and the engine timing model's
#               clock-tree paths; the root Makefile runs the sign-off of both
#               levels first
#   check-demos each check on its failing input; passes when all of them fail
#   shift-power scan shift power of both levels, a figure and not a check,
#               so it stays out of checks
# The checks read the databases as they are, so the flow and sign-off targets
# run first; a missing database fails the check.

CHECKS_WORK         := $(BUILD)/checks
CHECKS_THREADS      ?= 2
CHECK_LANE_ODB      ?= $(BUILD)/wge_lane/placed.odb
CHECK_TOP_ODB       ?= $(BUILD)/wge/placed.odb
CHECK_LANE_FINAL    ?= $(BUILD)/wge_lane/final.odb
CHECK_TOP_FINAL     ?= $(BUILD)/wge/final.odb
CHECK_FLOORPLAN_ODB ?= $(BUILD)/wge/floorplan.odb
SIGNOFF_OUT         ?= $(BUILD)/signoff

# prestitch while the top's scan registers are not yet in its chains
CHECK_TOP_STAGE ?=

openroad_check = openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit
sta_check      = sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit
# $(call check_log,NAME): keeps a check's output beside printing it
check_log      = 2>&1 | tee $(CHECKS_WORK)/$(1).log

.PHONY: checks checks-ci check-floorplan check-floorplan-lane check-floorplan-top \
        slvt-share channel-widths check-bumps ir-shares four-state scan-flush scan-flush-lane \
        scan-flush-top flat-sta flat-sta-netlists flat-sta-placed engine-model check-demos

checks-ci: check-floorplan slvt-share channel-widths check-bumps four-state

# The layout checks of checks-ci again, on the final layouts
checks: CHECK_LANE_ODB = $(CHECK_LANE_FINAL)
checks: CHECK_TOP_ODB  = $(CHECK_TOP_FINAL)
checks: check-floorplan slvt-share channel-widths check-bumps four-state scan-flush ir-shares flat-sta \
        engine-model

$(CHECKS_WORK):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Floorplan, pins, layers and scan chains of each level
# ----------------------------------------------------------------------------
check-floorplan: check-floorplan-lane check-floorplan-top

check-floorplan-lane: | $(CHECKS_WORK)
	set -o pipefail; CHECK_LEVEL=wge_lane CHECK_ODB=$(CHECK_LANE_ODB) CHECK_CONFIG=$(ROOT)/flow/wge_lane/config.mk \
	  $(openroad_check) $(ROOT)/scripts/check_floorplan.tcl $(call check_log,floorplan_lane)

check-floorplan-top: | $(CHECKS_WORK)
	set -o pipefail; CHECK_LEVEL=wge CHECK_ODB=$(CHECK_TOP_ODB) CHECK_CONFIG=$(ROOT)/flow/wge/config.mk \
	  CHECK_STAGE=$(CHECK_TOP_STAGE) \
	  $(openroad_check) $(ROOT)/scripts/check_floorplan.tcl $(call check_log,floorplan_top)

# ----------------------------------------------------------------------------
# SLVT share of each level and of the engine (eight lanes)
# ----------------------------------------------------------------------------
slvt-share: | $(CHECKS_WORK)
	set -o pipefail; CHECK_DESIGNS="$(CHECK_TOP_ODB:$(ROOT)/%=%) $(CHECK_LANE_ODB:$(ROOT)/%=%)*8" \
	  $(openroad_check) $(ROOT)/scripts/slvt_share.tcl $(call check_log,slvt_share)

# ----------------------------------------------------------------------------
# Channels between the top's lanes
# ----------------------------------------------------------------------------
channel-widths: | $(CHECKS_WORK)
	set -o pipefail; CHECK_ODB=$(CHECK_TOP_ODB) \
	  $(openroad_check) $(ROOT)/scripts/channel_widths.tcl $(call check_log,channel_widths)

# ----------------------------------------------------------------------------
# Bump feed points: the committed copy against the top's floorplan
# ----------------------------------------------------------------------------
check-bumps: | $(CHECKS_WORK)
	set -o pipefail; $(ROOT)/scripts/check_bumps.sh $(CHECK_FLOORPLAN_ODB) $(ROOT)/signoff/wge_bumps.toml \
	  $(CHECKS_WORK)/bumps $(call check_log,bumps)

# ----------------------------------------------------------------------------
# Static IR drop shares, from the sign-off reports of both levels
# ----------------------------------------------------------------------------
ir-shares: | $(CHECKS_WORK)
	set -o pipefail; cd $(ROOT) && python3 scripts/ir_shares.py \
	  --lane $(SIGNOFF_OUT)/wge_lane/report.json --top $(SIGNOFF_OUT)/wge/report.json $(call check_log,ir_shares)

# ----------------------------------------------------------------------------
# Four-state reset run of the top RTL
# ----------------------------------------------------------------------------
four-state: | $(CHECKS_WORK)
	set -o pipefail; FOUR_STATE_WORK=$(CHECKS_WORK)/four_state $(ROOT)/scripts/four_state.sh $(call check_log,four_state)

# ----------------------------------------------------------------------------
# Scan flush through every chain; the top reuses the lane's netlist
# ----------------------------------------------------------------------------
scan-flush: scan-flush-lane scan-flush-top

scan-flush-lane: | $(CHECKS_WORK)
	set -o pipefail; SCAN_ODB=$(CHECK_LANE_ODB) SCAN_FLUSH_WORK=$(CHECKS_WORK)/scan_flush FLOW_HOME=$(FLOW_HOME) \
	  $(ROOT)/scripts/scan_flush.sh wge_lane $(call check_log,scan_flush_lane)

scan-flush-top: scan-flush-lane | $(CHECKS_WORK)
	set -o pipefail; SCAN_ODB=$(CHECK_TOP_ODB) SCAN_FLUSH_WORK=$(CHECKS_WORK)/scan_flush FLOW_HOME=$(FLOW_HOME) \
	  $(ROOT)/scripts/scan_flush.sh wge $(call check_log,scan_flush_top)

# ----------------------------------------------------------------------------
# Flat timing across both levels, one session per mode and corner
# ----------------------------------------------------------------------------
# The typical corner is timed too, because the engine's Liberty is written
# at all three corners and its clock-tree paths come from these sessions.
# $(call flat_sta,TOP_NETLIST,LANE_NETLIST,TOP_OUT,LANE_OUT,VARIABLES,LOG)
define flat_sta
	status=0; \
	for mode in func shift; do \
	  for corner in slow typical fast; do \
	    case $$corner in slow) kit_corner=SS;; typical) kit_corner=TT;; fast) kit_corner=FF;; esac; \
	    FLOW_HOME=$(FLOW_HOME) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    FLAT_TOP_NETLIST=$(1) FLAT_LANE_NETLIST=$(2) \
	    FLAT_TOP_SPEF=$(3)/parasitics/$$kit_corner.spef FLAT_LANE_SPEF=$(4)/parasitics/$$kit_corner.spef \
	    FLAT_REPORT_DIR=$(CHECKS_WORK)/$(6) KIT_LIBERTY_DIR=$(CHECKS_WORK)/liberty $(5) \
	      $(sta_check) $(ROOT)/scripts/flat_sta.tcl > $(CHECKS_WORK)/$(6).$$mode.$$corner.log 2>&1 || status=1; \
	    grep '^PASS\|^FAIL\|^NOTE\|passed,' $(CHECKS_WORK)/$(6).$$mode.$$corner.log; \
	  done; \
	done; \
	exit $$status
endef

flat-sta: | $(CHECKS_WORK)
	$(call flat_sta,$(SIGNOFF_OUT)/wge/layout/final.v,$(SIGNOFF_OUT)/wge_lane/layout/final.v,$(SIGNOFF_OUT)/wge,$(SIGNOFF_OUT)/wge_lane,,flat_sta)

# On the placed netlists, without parasitics and with ideal clocks: a
# trial of the script and the constraints, not a sign-off figure
FLAT_PLACED := $(CHECKS_WORK)/flat_sta_placed

flat-sta-netlists: | $(CHECKS_WORK)
	mkdir -p $(FLAT_PLACED)
	for entry in wge=$(CHECK_TOP_ODB) wge_lane=$(CHECK_LANE_ODB); do \
	  level=$${entry%%=*}; odb=$${entry#*=}; rm -f $(FLAT_PLACED)/$$level.v; \
	  echo "read_db $$odb; write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $(FLAT_PLACED)/$$level.v" \
	    | openroad -no_init -no_splash > $(FLAT_PLACED)/$$level.log 2>&1; \
	  test -s $(FLAT_PLACED)/$$level.v || { echo "no netlist from $$odb"; exit 1; }; \
	done

flat-sta-placed: flat-sta-netlists
	$(call flat_sta,$(FLAT_PLACED)/wge.v,$(FLAT_PLACED)/wge_lane.v,none,none,FLAT_PARASITICS=none,flat_sta_placed)

# ----------------------------------------------------------------------------
# Clock-tree paths of the engine's timing model
# ----------------------------------------------------------------------------
# The engine's Liberty of each corner, written as make handoff writes it
# (the Makefile's handoff_abstract and handoff_clock_tree), so that the
# check needs no hand-off. Its clk tree paths must match the flat arrivals
# that make flat-sta wrote.
ENGINE_MODEL := $(CHECKS_WORK)/engine_model

engine-model: flat-sta | $(CHECKS_WORK)
	rm -rf $(ENGINE_MODEL) && mkdir -p $(ENGINE_MODEL)/abstract
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_abstract,$(corner),$(ENGINE_MODEL)) \
	  && $(call handoff_clock_tree,$(corner),$(ENGINE_MODEL),$(ENGINE_MODEL)/wge_$(corner).lib) &&) true
	set -o pipefail; $(call handoff_check_clock_tree,$(ENGINE_MODEL)) $(call check_log,engine_model)

# ----------------------------------------------------------------------------
# Scan shift power of both levels, at sign-off's power corner
# ----------------------------------------------------------------------------
# The top adds eight times the lane's figure, so the lane runs first.
SHIFT_LANE_SPEF ?= $(BUILD)/wge_lane/final.spef
SHIFT_TOP_SPEF  ?= $(BUILD)/wge/final.spef
SHIFT_LANE_LIB  ?= $(BUILD)/wge_lane/abstract/wge_lane_typical.lib
SHIFT_POWER     := $(CHECKS_WORK)/shift_power
shift_power_env  = FLOW_HOME=$(FLOW_HOME) KIT_LIBERTY_DIR=$(CHECKS_WORK)/liberty

.PHONY: shift-power
shift-power: | $(CHECKS_WORK)
	status=0; \
	SHIFT_LEVEL=wge_lane SHIFT_ODB=$(CHECK_LANE_FINAL) SHIFT_SPEF=$(SHIFT_LANE_SPEF) $(shift_power_env) \
	  $(openroad_check) $(ROOT)/scripts/shift_power.tcl > $(SHIFT_POWER)_lane.log 2>&1 || status=1; \
	SHIFT_LEVEL=wge SHIFT_ODB=$(CHECK_TOP_FINAL) SHIFT_SPEF=$(SHIFT_TOP_SPEF) SHIFT_LANE_LIB=$(SHIFT_LANE_LIB) \
	  SHIFT_LANE_RESULT=$(SHIFT_POWER)_lane.log $(shift_power_env) \
	  $(openroad_check) $(ROOT)/scripts/shift_power.tcl > $(SHIFT_POWER)_top.log 2>&1 || status=1; \
	grep -h '^PASS\|^FAIL\|^NOTE\|^POWER\|passed,' $(SHIFT_POWER)_lane.log $(SHIFT_POWER)_top.log \
	  | tee $(SHIFT_POWER).txt; \
	exit $$status

# ----------------------------------------------------------------------------
# Failing inputs
# ----------------------------------------------------------------------------
# Each line runs a check on a faulty input from tests/cases (or a faulty
# copy of it or of a project file, made in $(CHECKS_WORK)/cases) and stops
# unless it fails.
DEMOS := $(CHECKS_WORK)/cases

# $(call must_fail,NAME,COMMAND)
must_fail = if ( $(2) ) > $(DEMOS)/$(1).log 2>&1; then echo "DEMO  $(1): the check passed"; exit 1; \
            else echo "DEMO  $(1): failed as it should"; grep '^FAIL\|^ERROR' $(DEMOS)/$(1).log | head -8; fi

check-demos: flat-sta-netlists
	mkdir -p $(DEMOS)
	BREAK_ODB=$(CHECK_LANE_ODB) BREAK_OUT=$(DEMOS)/lane_broken.odb \
	  $(openroad_check) $(ROOT)/tests/cases/check_floorplan/break_lane.tcl > $(DEMOS)/break_lane.log 2>&1
	@$(call must_fail,floorplan_lane,CHECK_LEVEL=wge_lane CHECK_ODB=$(DEMOS)/lane_broken.odb \
	  CHECK_CONFIG=$(ROOT)/flow/wge_lane/config.mk $(openroad_check) $(ROOT)/scripts/check_floorplan.tcl)
	@$(call must_fail,floorplan_lane_layers,CHECK_LEVEL=wge_lane CHECK_ODB=$(CHECK_LANE_ODB) \
	  CHECK_CONFIG=$(ROOT)/tests/cases/check_floorplan/lane_config_m7.mk \
	  $(openroad_check) $(ROOT)/scripts/check_floorplan.tcl)
	BREAK_ODB=$(CHECK_TOP_ODB) BREAK_OUT=$(DEMOS)/top_broken.odb \
	  $(openroad_check) $(ROOT)/tests/cases/check_floorplan/break_top.tcl > $(DEMOS)/break_top.log 2>&1
	@$(call must_fail,floorplan_top,CHECK_LEVEL=wge CHECK_ODB=$(DEMOS)/top_broken.odb CHECK_STAGE=prestitch \
	  CHECK_CONFIG=$(ROOT)/flow/wge/config.mk $(openroad_check) $(ROOT)/scripts/check_floorplan.tcl)
	@$(call must_fail,channel_widths,CHECK_ODB=$(DEMOS)/top_broken.odb \
	  $(openroad_check) $(ROOT)/scripts/channel_widths.tcl)
	@$(call must_fail,slvt_share,CHECK_DESIGNS=$(ROOT)/tests/cases/slvt_share/slvt_heavy.v \
	  $(openroad_check) $(ROOT)/scripts/slvt_share.tcl)
	@sed '0,/"M9", [0-9.]*, [0-9.]*/s//"M9", 1.000, 1.000/' $(ROOT)/signoff/wge_bumps.toml > $(DEMOS)/wge_bumps_moved.toml
	@$(call must_fail,bumps,$(ROOT)/scripts/check_bumps.sh $(CHECK_FLOORPLAN_ODB) $(DEMOS)/wge_bumps_moved.toml $(DEMOS)/bumps)
	@$(call must_fail,ir_shares,python3 $(ROOT)/scripts/ir_shares.py \
	  --lane $(ROOT)/tests/cases/ir_shares/wge_lane_report.json --top $(ROOT)/tests/cases/ir_shares/wge_report.json)
	@rm -rf $(DEMOS)/rtl && cp -r $(ROOT)/rtl $(DEMOS)/rtl \
	  && patch -s -d $(DEMOS)/rtl -p2 < $(ROOT)/tests/cases/four_state/rp_ack_no_reset.patch
	@$(call must_fail,four_state,FOUR_STATE_WORK=$(DEMOS)/four_state $(ROOT)/scripts/four_state.sh $(DEMOS)/rtl)
	@$(call must_fail,scan_flush,SCAN_ODB=$(CHECK_LANE_ODB) SCAN_FLUSH_WORK=$(DEMOS)/scan_flush FLOW_HOME=$(FLOW_HOME) \
	  $(ROOT)/scripts/scan_flush.sh wge_lane \
	  && awk -f $(ROOT)/tests/cases/scan_flush/reconnect_si.awk $(DEMOS)/scan_flush/wge_lane/netlist.v \
	       $(DEMOS)/scan_flush/wge_lane/netlist.v > $(DEMOS)/broken_lane.v \
	  && SCAN_ODB=$(CHECK_LANE_ODB) SCAN_FLUSH_WORK=$(DEMOS)/scan_flush FLOW_HOME=$(FLOW_HOME) \
	     $(ROOT)/scripts/scan_flush.sh wge_lane $(DEMOS)/broken_lane.v)
	@$(call must_fail,flat_sta,FLOW_HOME=$(FLOW_HOME) FLAT_MODE=func FLAT_CORNER=slow \
	  FLAT_TOP_NETLIST=$(FLAT_PLACED)/wge.v FLAT_LANE_NETLIST=$(FLAT_PLACED)/wge_lane.v \
	  FLAT_TOP_SPEF=$(DEMOS)/missing.spef FLAT_LANE_SPEF=$(DEMOS)/missing.spef FLAT_REPORT_DIR=$(DEMOS)/flat_sta KIT_LIBERTY_DIR=$(DEMOS)/liberty \
	  $(sta_check) $(ROOT)/scripts/flat_sta.tcl)
	@rm -rf $(DEMOS)/sensor_phase && mkdir -p $(DEMOS)/sensor_phase && cp -r $(ROOT)/rtl $(DEMOS)/sensor_phase/rtl \
	  && patch -s -d $(DEMOS)/sensor_phase/rtl -p2 < $(ROOT)/tests/cases/sensor_phase/capture_early.patch
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) --top-module wge_tb --Mdir $(DEMOS)/sensor_phase/obj -o bench \
	  $(TOP_MODELS) $(patsubst rtl/%,$(DEMOS)/sensor_phase/rtl/%,$(call json_list,design.json,files)) \
	  $(call json_list,design.json,bench files) > $(DEMOS)/sensor_phase/build.log 2>&1
	@$(call must_fail,sensor_phase,cd $(ROOT) && $(DEMOS)/sensor_phase/obj/bench +test=sensor +period_ns=1.0666 \
	  | tee $(DEMOS)/sensor_phase/run.log | grep -v "^- " | tail -1 | grep -qx "BENCH PASS")
