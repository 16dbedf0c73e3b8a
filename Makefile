# =============================================================================
# Makefile    Builds, tests and signs off Briarwood-WGE
# =============================================================================

SHELL       := /bin/bash
ROOT        := $(abspath .)
BUILD       := $(ROOT)/build
FLOW_HOME   ?= /opt/orfs/flow
PYTHON      ?= python3
export TMPDIR := /tmp

.PHONY: all
all: lane top

include flow/common/rules.mk
include flow/wge_lane/rules.mk
include flow/wge/rules.mk
include tb/rules.mk
include scripts/rules.mk

# =============================================================================
# Continuous integration
# =============================================================================
# Function checks of both levels, both levels through placement, the early
# timing checks and the floorplan and scan targets. In CI the top is placed
# against lane views written from the placed lane with ideal clocks; the
# full flow writes them from the routed lane instead.
#
# ci runs its steps as CI_JOBS parallel jobs: the function checks of the two
# levels run beside each other and beside the flow, whose placement of both
# levels is the longest branch. The function checks run at a lower priority,
# because the mutant runs take every free core and the flow must not wait
# for them.
CI_OUT          := $(BUILD)/ci
CI_JOBS         ?= 4
CI_NICE         ?= nice -n 10
LANE_VIEW_FILES := $(addprefix $(BUILD)/wge_lane/abstract/,wge_lane.lef wge_lane_slow.lib wge_lane_typical.lib wge_lane_fast.lib)
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
CI_VIEWS        := $(addprefix ci-view-,slow typical fast)

.PHONY: ci ci-steps ci-function ci-function-lane ci-function-top ci-place $(CI_VIEWS) \
        ci-early ci-early-lane ci-early-top ci-checks

ci:
	$(MAKE) --no-print-directory -j$(CI_JOBS) --output-sync=target ci-steps

ci-steps: ci-function ci-place ci-early ci-checks

# Function
ci-function: ci-function-lane ci-function-top

ci-function-lane: model-test
	$(CI_NICE) signoff run signoff/wge_lane.toml --only $(FUNCTION_CHECKS) --out $(CI_OUT)/wge_lane

ci-function-top: model-test
	$(CI_NICE) signoff run signoff/wge.toml --only $(FUNCTION_CHECKS) --out $(CI_OUT)/wge

# Placement: the lane, its views (one session a corner), then the top
$(CI_VIEWS): ci-view-%: $(LANE_WORK)/placed.odb
	mkdir -p $(LANE_ABSTRACT)
	$(call lane_script,$(COMMON_FLOW)/abstract.tcl,7_abstract_placed_$*, \
	  CORNERS=$* ABSTRACT_ODB=$(LANE_WORK)/placed.odb ABSTRACT_DIR=$(LANE_ABSTRACT) \
	  ABSTRACT_CORNER=$* ABSTRACT_SDC=$(LANE_VIEWS_SDC) ABSTRACT_CLOCKS=ideal)

ci-place: lane-place $(CI_VIEWS)
	$(MAKE) top-place $(foreach view,$(LANE_VIEW_FILES),-o $(view))

# Early timing checks, each level as soon as it is placed
ci-early: ci-early-lane ci-early-top

ci-early-lane: $(LANE_WORK)/placed.odb
	signoff run signoff/wge_lane.toml --early $(BUILD)/wge_lane/placed.odb --out $(CI_OUT)/wge_lane.early

ci-early-top: ci-place
	signoff run signoff/wge.toml --early $(BUILD)/wge/placed.odb --out $(CI_OUT)/wge.early

# Floorplan and scan targets of the placed levels: checks-ci reads the
# databases as they are, so it starts only once both are placed
ci-checks: ci-place
	$(MAKE) --no-print-directory checks-ci

# =============================================================================
# Sign-off
# =============================================================================
# Both levels from a clean checkout to GDS, then the full sign-off of each
# and the project's own checks on the final layouts. The checks wait for
# both sign-off runs, whose reports they read, so make -j cannot start
# them early.
SIGNOFF_OUT  := $(BUILD)/signoff
# Cores of each sign-off run, and extra flags (--record, --release)
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-lane signoff-top

signoff: signoff-lane signoff-top checks

signoff-lane: lane
	signoff run signoff/wge_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/wge_lane

signoff-top: top signoff-lane
	signoff run signoff/wge.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/wge

checks: signoff-lane signoff-top

# =============================================================================
# Hand-off views
# =============================================================================
# GDS, LEF, Liberty, netlists, SPEF and SDC of both levels, the sensor's
# views and the flat timing reports, with a manifest. handoff signs off
# first; handoff-collect takes the build as it stands and rebuilds nothing.
# The netlists and SPEF are the ones that the sign-off runs wrote and timed.
HANDOFF        ?= $(BUILD)/handoff
HANDOFF_WORK   ?= $(HANDOFF).work
HANDOFF_CORES  ?= 2
HANDOFF_SCRIPTS = $(ROOT)/scripts/handoff
HANDOFF_KIT_DIR = $(HANDOFF_WORK)/liberty

# Builds of the signed-off layouts, the runs that made them and their
# commits. A build kept under another folder is named here; the manifest
# then holds it to the checksums recorded for the usual folder.
HANDOFF_TOP_BUILD   ?= $(BUILD)/wge
HANDOFF_LANE_BUILD  ?= $(BUILD)/wge_lane
HANDOFF_TOP_RUN     ?= top-route-12
HANDOFF_TOP_COMMIT  ?= 9fcd2b9
HANDOFF_LANE_RUN    ?= lane-route-9
HANDOFF_LANE_COMMIT ?= 7dd8816
HANDOFF_FLAT_COMMIT  = $(shell git -C $(ROOT) log -1 --format=%h -- scripts/flat_sta.tcl sdc)

# Corners of the views, and the kit's name of each
HANDOFF_CORNERS     := slow typical fast
HANDOFF_KIT_CORNERS := slow=SS typical=TT fast=FF
kit_corner           = $(patsubst $(1)=%,%,$(filter $(1)=%,$(HANDOFF_KIT_CORNERS)))

# $(call handoff_copy,SOURCE,FILE,RUN,COMMIT,STEP): a file and its origin
handoff_copy = cp $(1) $(HANDOFF)/$(2) \
               && printf '%s\t%s\t%s\t%s\t%s\n' '$(2)' '$(1:$(ROOT)/%=%)' '$(3)' '$(4)' '$(5)' >> $(HANDOFF)/origins.tsv
# $(call handoff_made,FILE,SOURCE,RUN,STEP): a file written by this step
handoff_made = printf '%s\t%s\t%s\t%s\t%s\n' '$(1)' '$(2)' '$(3)' 'checkout' '$(4)' >> $(HANDOFF)/origins.tsv

# $(call handoff_abstract,CORNER,FOLDER): the engine's Liberty as
# write_timing_model writes it, in FOLDER/abstract, by the lane's abstract
# script in the flow's environment, with the lanes and the sensor at the
# same corner and the SDC without input drivers
handoff_abstract = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
                     DESIGN_CONFIG=$(WGE_CONFIG) WORK_HOME=$(2)/flow FLOW_VARIANT=base \
                     NUM_CORES=$(HANDOFF_CORES) PYTHON_EXE=$(FLOW_PYTHON) WGE_ROOT=$(ROOT) WGE_BUILD=$(BUILD) LANE_ABSTRACT=$(HANDOFF_LANE_BUILD)/abstract \
                     DONT_USE_CELLS='$(DONT_USE_PNR)' \
                     TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(HANDOFF_LANE_BUILD)/abstract/wge_lane_typical.lib $(ROOT)/views/wge_sensor_typical.lib' \
                     run RUN_SCRIPT=$(COMMON_FLOW)/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(1) \
                     CORNERS=$(1) ABSTRACT_CORNER=$(1) ABSTRACT_ODB=$(HANDOFF_TOP_BUILD)/final.odb \
                     ABSTRACT_DIR=$(2)/abstract ABSTRACT_SDC=$(HANDOFF_SCRIPTS)/wge_views.sdc \
                     ABSTRACT_CLOCKS=propagated ABSTRACT_SPEF=$(SIGNOFF_OUT)/wge/parasitics/$(call kit_corner,$(1)).spef \
                     > $(2)/abstract_$(1).log 2>&1 \
                   && test -s $(2)/abstract/wge_$(1).lib || { tail -30 $(2)/abstract_$(1).log; exit 1; }

# $(call handoff_clock_tree,CORNER,FOLDER,LIBERTY): that Liberty with the
# clk pin's clock-tree paths from make flat-sta's arrivals at the corner.
# write_timing_model takes a lane's clk pin as the latest sink by its
# latency including the lane's internal tree, but writes only the pin's
# part, which puts the minimum above the maximum.
handoff_clock_tree = python3 $(HANDOFF_SCRIPTS)/clock_tree_paths.py --lib $(2)/abstract/wge_$(1).lib --corner $(1) \
                       --arrivals $(CHECKS_WORK)/flat_sta/clk_arrivals.$(1).txt \
                       --run '$(HANDOFF_TOP_RUN) and $(HANDOFF_LANE_RUN)' --out $(3)

# $(call handoff_check_clock_tree,FOLDER): the clk tree paths of the engine's
# Liberty in FOLDER at each corner against make flat-sta's arrivals
handoff_check_clock_tree = python3 $(HANDOFF_SCRIPTS)/check_clock_tree.py --arrivals $(CHECKS_WORK)/flat_sta \
                             $(foreach corner,$(HANDOFF_CORNERS),--lib $(corner)=$(1)/wge_$(corner).lib)

# $(call handoff_sdc,LEVEL,MODE,CORNER,NETLIST,SPEF_DIR,LIBS,RUN): one hand-off SDC
handoff_sdc = FLOW_HOME=$(FLOW_HOME) KIT_LIBERTY_DIR=$(HANDOFF_KIT_DIR) HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
                HANDOFF_NETLIST=$(4) HANDOFF_SPEF=$(5)/$(call kit_corner,$(3)).spef HANDOFF_LIBS='$(6)' \
                HANDOFF_RUN=$(7) HANDOFF_OUT=$(HANDOFF)/$(1)/sdc/$(1)_$(2)_$(3).sdc \
                HANDOFF_REFERENCE_SDC=$(SIGNOFF_OUT)/$(1)/timing/$(2)/$(call kit_corner,$(3))/effective.sdc \
                sta -no_init -no_splash -threads $(HANDOFF_CORES) -exit $(HANDOFF_SCRIPTS)/handoff_sdc.tcl \
                > $(HANDOFF_WORK)/sdc_$(1)_$(2)_$(3).log 2>&1 \
              || { grep '^FAIL\|^Error' $(HANDOFF_WORK)/sdc_$(1)_$(2)_$(3).log; exit 1; }

# $(call handoff_budgets,VIEW,CORNER,VARIABLES): the lane's port groups
handoff_budgets = FLOW_HOME=$(FLOW_HOME) KIT_LIBERTY_DIR=$(HANDOFF_KIT_DIR) BUDGET_VIEW=$(1) BUDGET_CORNER=$(2) BUDGET_LANE_DIR=$(HANDOFF)/wge_lane \
                    BUDGET_OUT=$(HANDOFF)/timing/lane_budgets_$(1)_$(2).txt $(3) \
                    sta -no_init -no_splash -threads $(HANDOFF_CORES) -exit $(HANDOFF_SCRIPTS)/lane_budgets.tcl \
                    > $(HANDOFF_WORK)/budgets_$(1)_$(2).log 2>&1 \
                  || { grep '^FAIL\|^Error' $(HANDOFF_WORK)/budgets_$(1)_$(2).log; exit 1; }

# Reports of make flat-sta, with the clk arrivals of the engine's model
FLAT_REPORTS = $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(CHECKS_WORK)/flat_sta.$(mode).$(corner).log \
                 $(foreach check,setup hold,$(CHECKS_WORK)/flat_sta/$(mode)_$(corner)_$(check).txt \
                   $(CHECKS_WORK)/flat_sta/$(mode)_$(corner)_$(check)_lanes.txt))) \
               $(foreach corner,$(HANDOFF_CORNERS),$(CHECKS_WORK)/flat_sta/clk_arrivals.$(corner).txt \
                 $(CHECKS_WORK)/flat_sta/clk_latency.$(corner).txt)

.PHONY: handoff handoff-collect handoff-demo

handoff: signoff
	$(MAKE) --no-print-directory handoff-collect

handoff-collect:
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_WORK)/abstract $(addprefix $(HANDOFF)/,wge/sdc wge_lane/sdc wge_sensor timing/flat_sta)
	touch $(HANDOFF)/origins.tsv
	grep -q '"verdict": "PASS"' $(SIGNOFF_OUT)/wge/report.json || { echo "$(SIGNOFF_OUT)/wge is not signed off"; exit 1; }
	grep -q '"verdict": "PASS"' $(SIGNOFF_OUT)/wge_lane/report.json || { echo "$(SIGNOFF_OUT)/wge_lane is not signed off"; exit 1; }
	@echo "== engine: layout, netlist, parasitics, LEF and Liberty"
	$(call handoff_copy,$(HANDOFF_TOP_BUILD)/final.gds,wge/wge.gds,$(HANDOFF_TOP_RUN),$(HANDOFF_TOP_COMMIT),make top-final)
	$(call handoff_copy,$(SIGNOFF_OUT)/wge/layout/final.v,wge/wge.v,$(HANDOFF_TOP_RUN),$(HANDOFF_TOP_COMMIT),signoff run signoff/wge.toml)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,$(SIGNOFF_OUT)/wge/parasitics/$(call kit_corner,$(corner)).spef,wge/wge_$(corner).spef,$(HANDOFF_TOP_RUN),$(HANDOFF_TOP_COMMIT),signoff run signoff/wge.toml) &&) true
	$(call handoff_copy,$(HANDOFF_TOP_BUILD)/bumps.txt,wge/wge_bumps.txt,$(HANDOFF_TOP_RUN),$(HANDOFF_TOP_COMMIT),make top-bumps)
	LEF_ODB=$(HANDOFF_TOP_BUILD)/final.odb LEF_BUMPS=$(HANDOFF_TOP_BUILD)/bumps.txt LEF_OUT=$(HANDOFF)/wge/wge.lef \
	  LEF_PINS=$(HANDOFF)/wge/wge_pins.txt openroad -no_init -no_splash -threads $(HANDOFF_CORES) -exit \
	  $(HANDOFF_SCRIPTS)/engine_lef.tcl > $(HANDOFF_WORK)/engine_lef.log 2>&1 || { tail -20 $(HANDOFF_WORK)/engine_lef.log; exit 1; }
	grep '^PASS\|^FAIL\|^NOTE' $(HANDOFF_WORK)/engine_lef.log
	$(call handoff_made,wge/wge.lef,build/wge/final.odb,$(HANDOFF_TOP_RUN),scripts/handoff/engine_lef.tcl)
	$(call handoff_made,wge/wge_pins.txt,build/wge/final.odb,$(HANDOFF_TOP_RUN),scripts/handoff/engine_lef.tcl)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_abstract,$(corner),$(HANDOFF_WORK)) \
	  && $(call handoff_clock_tree,$(corner),$(HANDOFF_WORK),$(HANDOFF)/wge/wge_$(corner).lib) \
	  && $(call handoff_made,wge/wge_$(corner).lib,build/wge/final.odb and build/checks/flat_sta/clk_arrivals.$(corner).txt,$(HANDOFF_TOP_RUN) and $(HANDOFF_LANE_RUN),flow/common/abstract.tcl with scripts/handoff/wge_views.sdc then scripts/handoff/clock_tree_paths.py) &&) true
	set -o pipefail; $(call handoff_check_clock_tree,$(HANDOFF)/wge) | tee $(HANDOFF)/timing/clock_tree_check.txt
	$(call handoff_made,timing/clock_tree_check.txt,wge/wge_*.lib and build/checks/flat_sta/clk_arrivals.*.txt,$(HANDOFF_TOP_RUN) and $(HANDOFF_LANE_RUN),scripts/handoff/check_clock_tree.py)
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/gds_tree.py $(HANDOFF)/wge/wge.gds > $(HANDOFF)/wge/wge_gds_cells.txt \
	  || { grep '^FAIL' $(HANDOFF)/wge/wge_gds_cells.txt; exit 1; }
	grep '^PASS\|^FAIL\|^NOTE' $(HANDOFF)/wge/wge_gds_cells.txt
	$(call handoff_made,wge/wge_gds_cells.txt,build/wge/final.gds,$(HANDOFF_TOP_RUN),scripts/handoff/gds_tree.py)
	@echo "== lane: layout, netlist, parasitics, LEF and Liberty"
	$(call handoff_copy,$(HANDOFF_LANE_BUILD)/final.gds,wge_lane/wge_lane.gds,$(HANDOFF_LANE_RUN),$(HANDOFF_LANE_COMMIT),make lane-final)
	$(call handoff_copy,$(SIGNOFF_OUT)/wge_lane/layout/final.v,wge_lane/wge_lane.v,$(HANDOFF_LANE_RUN),$(HANDOFF_LANE_COMMIT),signoff run signoff/wge_lane.toml)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,$(SIGNOFF_OUT)/wge_lane/parasitics/$(call kit_corner,$(corner)).spef,wge_lane/wge_lane_$(corner).spef,$(HANDOFF_LANE_RUN),$(HANDOFF_LANE_COMMIT),signoff run signoff/wge_lane.toml) &&) true
	$(foreach view,$(addprefix $(HANDOFF_LANE_BUILD)/abstract/,$(notdir $(LANE_VIEW_FILES))),$(call handoff_copy,$(view),wge_lane/$(notdir $(view)),$(HANDOFF_LANE_RUN),$(HANDOFF_LANE_COMMIT),make lane-abstract) &&) true
	@echo "== sensor views"
	$(foreach view,wge_sensor.lef wge_sensor_slow.lib wge_sensor_typical.lib wge_sensor_fast.lib wge_sensor.sv wge_sensor_pkg.sv, \
	  $(call handoff_copy,$(ROOT)/views/$(view),wge_sensor/$(view),none,repository,written from the converter figures) &&) true
	python3 $(HANDOFF_SCRIPTS)/sensor_note.py --lef $(ROOT)/views/wge_sensor.lef \
	  $(foreach corner,$(HANDOFF_CORNERS),--lib $(corner)=$(ROOT)/views/wge_sensor_$(corner).lib) \
	  --out $(HANDOFF)/wge_sensor/wge_sensor_basis.txt
	$(call handoff_made,wge_sensor/wge_sensor_basis.txt,views/wge_sensor*,none,scripts/handoff/sensor_note.py)
	@echo "== hand-off SDC, each level, mode and corner"
	$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS), \
	  $(call handoff_sdc,wge,$(mode),$(corner),$(SIGNOFF_OUT)/wge/layout/final.v,$(SIGNOFF_OUT)/wge/parasitics, \
	    $(HANDOFF)/wge_sensor/wge_sensor_$(corner).lib $(HANDOFF)/wge_lane/wge_lane_$(corner).lib,$(HANDOFF_TOP_RUN)) \
	  && $(call handoff_made,wge/sdc/wge_$(mode)_$(corner).sdc,sdc/wge_$(mode).sdc,$(HANDOFF_TOP_RUN),scripts/handoff/handoff_sdc.tcl) \
	  && $(call handoff_sdc,wge_lane,$(mode),$(corner),$(SIGNOFF_OUT)/wge_lane/layout/final.v,$(SIGNOFF_OUT)/wge_lane/parasitics,,$(HANDOFF_LANE_RUN)) \
	  && $(call handoff_made,wge_lane/sdc/wge_lane_$(mode)_$(corner).sdc,sdc/wge_lane_$(mode).sdc,$(HANDOFF_LANE_RUN),scripts/handoff/handoff_sdc.tcl) &&)) true
	grep -h '^NOTE  arrival' $(HANDOFF_WORK)/sdc_*.log
	set -o pipefail; FLOW_HOME=$(FLOW_HOME) KIT_LIBERTY_DIR=$(HANDOFF_KIT_DIR) python3 $(HANDOFF_SCRIPTS)/check_sdc.py --handoff $(HANDOFF) \
	  --signoff $(SIGNOFF_OUT) --jobs $(HANDOFF_CORES) | tee $(HANDOFF)/timing/sdc_check.txt
	$(call handoff_made,timing/sdc_check.txt,build/signoff/*/report.json,$(HANDOFF_TOP_RUN) and $(HANDOFF_LANE_RUN),scripts/handoff/check_sdc.py)
	@echo "== flat timing and lane port budgets"
	$(foreach report,$(FLAT_REPORTS),$(call handoff_copy,$(report),timing/flat_sta/$(notdir $(report)),make flat-sta on $(HANDOFF_TOP_RUN) and $(HANDOFF_LANE_RUN),$(HANDOFF_FLAT_COMMIT),scripts/flat_sta.tcl) &&) true
	$(foreach corner,slow fast,$(call handoff_budgets,lane,$(corner)) \
	  && $(call handoff_made,timing/lane_budgets_lane_$(corner).txt,build/signoff/wge_lane,$(HANDOFF_LANE_RUN),scripts/handoff/lane_budgets.tcl) \
	  && $(call handoff_budgets,flat,$(corner),BUDGET_TOP_NETLIST=$(HANDOFF)/wge/wge.v BUDGET_TOP_SPEF=$(HANDOFF)/wge/wge_$(corner).spef) \
	  && $(call handoff_made,timing/lane_budgets_flat_$(corner).txt,build/signoff,$(HANDOFF_TOP_RUN) and $(HANDOFF_LANE_RUN),scripts/handoff/lane_budgets.tcl) &&) true
	cat $(HANDOFF)/timing/lane_budgets_*.txt
	@echo "== manifest"
	python3 $(HANDOFF_SCRIPTS)/manifest.py $(HANDOFF) --root $(ROOT) \
	  --report $(SIGNOFF_OUT)/wge/report.json --report $(SIGNOFF_OUT)/wge_lane/report.json \
	  --moved build/wge=$(HANDOFF_TOP_BUILD:$(ROOT)/%=%) --moved build/wge_lane=$(HANDOFF_LANE_BUILD:$(ROOT)/%=%)

# Each hand-off check on a bad input, after handoff-collect; each must fail.
# The SDC check gets the
# engine's functional SDC at SS with the drain port's ready input 20 ps
# later, the GDS listing the lane's GDS, the LEF writer the lane's database
# (no notch), the sensor note a slow view with DONE at 13 ns, the clock-tree
# check the engine's Liberty as write_timing_model wrote it, and the
# manifest an origin without its file.
HANDOFF_DEMO := $(HANDOFF_WORK)/demo

# $(call handoff_must_fail,NAME,COMMAND)
handoff_must_fail = if ( $(2) ) > $(HANDOFF_DEMO)/$(1).log 2>&1; then \
                      echo "DEMO  $(1): the check passed"; exit 1; \
                    else echo "DEMO  $(1): failed as it should"; grep '^FAIL' $(HANDOFF_DEMO)/$(1).log | head -4; fi

handoff-demo:
	rm -rf $(HANDOFF_DEMO) && mkdir -p $(HANDOFF_DEMO)/manifest
	cp $(HANDOFF)/wge/sdc/wge_func_slow.sdc $(HANDOFF_DEMO)/wge_func_slow_late_ready.sdc
	echo 'set_input_delay -clock clk -max [expr {$$operand_in + $$clk_outside_late + 20}] [get_ports drn_ready]' \
	  >> $(HANDOFF_DEMO)/wge_func_slow_late_ready.sdc
	@$(call handoff_must_fail,check_sdc,FLOW_HOME=$(FLOW_HOME) KIT_LIBERTY_DIR=$(HANDOFF_KIT_DIR) \
	  python3 $(HANDOFF_SCRIPTS)/check_sdc.py --handoff $(HANDOFF) --signoff $(SIGNOFF_OUT) \
	  --case wge/func/slow --sdc $(HANDOFF_DEMO)/wge_func_slow_late_ready.sdc)
	@$(call handoff_must_fail,gds_tree,$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/gds_tree.py $(HANDOFF)/wge_lane/wge_lane.gds)
	@$(call handoff_must_fail,engine_lef,LEF_ODB=$(HANDOFF_LANE_BUILD)/final.odb LEF_BUMPS=$(HANDOFF_TOP_BUILD)/bumps.txt \
	  LEF_OUT=$(HANDOFF_DEMO)/lane.lef LEF_PINS=$(HANDOFF_DEMO)/lane_pins.txt \
	  openroad -no_init -no_splash -exit $(HANDOFF_SCRIPTS)/engine_lef.tcl)
	sed 's/values ("14000")/values ("13000")/' $(ROOT)/views/wge_sensor_slow.lib > $(HANDOFF_DEMO)/wge_sensor_slow.lib
	@$(call handoff_must_fail,sensor_note,python3 $(HANDOFF_SCRIPTS)/sensor_note.py --lef $(ROOT)/views/wge_sensor.lef \
	  --lib slow=$(HANDOFF_DEMO)/wge_sensor_slow.lib --out $(HANDOFF_DEMO)/sensor_note.txt)
	test -s $(HANDOFF_WORK)/abstract/wge_slow.lib
	@$(call handoff_must_fail,clock_tree,$(call handoff_check_clock_tree,$(HANDOFF_WORK)/abstract))
	printf 'missing.lef\tviews/wge_sensor.lef\tnone\trepository\tdemo\n' > $(HANDOFF_DEMO)/manifest/origins.tsv
	@$(call handoff_must_fail,manifest,python3 $(HANDOFF_SCRIPTS)/manifest.py $(HANDOFF_DEMO)/manifest --root $(ROOT))

# =============================================================================
# Proofs
# =============================================================================
# Equivalence of the lane's surviving mutants with the design (formal/),
# outside CI. An undecided task fails. window_read assumes what act_headers
# proves, so it counts only when act_headers passes. The cover task reports
# whether the hazard compare at window entry 4 is reached within its depth;
# it fails on a time-out, or when its first cover, which only shows that
# the depth reaches the situation, stays unreached.
FORMAL_WORK  := $(BUILD)/formal
FORMAL_TASKS := drain_read act_headers window_read hazard_entry
FORMAL_COVER := hazard_entry_cover

.PHONY: formal-lane
formal-lane:
	@mkdir -p $(FORMAL_WORK)
	@failed=0; for task in $(FORMAL_TASKS) $(FORMAL_COVER); do \
	  ( cd $(ROOT)/formal && sby -f -d $(FORMAL_WORK)/$$task wge_lane_mutants.sby $$task ) > $(FORMAL_WORK)/$$task.log 2>&1; \
	done; \
	for task in $(FORMAL_TASKS); do \
	  if ! grep -q 'DONE (PASS' $(FORMAL_WORK)/$$task.log; then \
	    echo "FAIL   formal $$task: $$(grep -m 1 'DONE' $(FORMAL_WORK)/$$task.log)"; failed=1; \
	  elif [ $$task = window_read -o $$task = hazard_entry ] && ! grep -q 'DONE (PASS' $(FORMAL_WORK)/act_headers.log; then \
	    echo "FAIL   formal $$task: passes only on the act_headers assumption, which is not proved"; failed=1; \
	  else echo "PASS   formal $$task"; fi; \
	done; \
	log=$(FORMAL_WORK)/$(FORMAL_COVER).log; \
	if grep -q 'DONE (PASS\|DONE (FAIL' $$log; then \
	  depth=$$(grep -o -- ' -t [0-9]*' $$log | head -n 1 | tr -dc '0-9'); \
	  grep 'engine_0: *##.*[Rr]eached cover statement' $$log \
	    | sed "s/.*##[^A-Za-z]*//; s/^Unreached cover statement/Unreached within $$depth steps (bounded): cover statement/; s/^/COVER  formal $(FORMAL_COVER): /"; \
	  if ! grep -q 'Reached cover statement' $$log; then \
	    echo "FAIL   formal $(FORMAL_COVER): the depth does not reach entry 4 with a group in M2"; failed=1; \
	  fi; \
	else echo "FAIL   formal $(FORMAL_COVER): $$(grep -m 1 'DONE' $$log)"; failed=1; fi; \
	exit $$failed

# Failing inputs for three invariants of the proofs above that no lane
# mutant breaks (tests/cases/formal_bad/). Each case copies rtl/ and
# formal/ into FORMAL_BAD_WORK, applies its patch to the copy and runs its
# task of wge_lane_mutants.sby, with the task's own script and z3 engine,
# as a bounded model check to the depth in cases.tsv. A case counts only
# when the run fails within FORMAL_BAD_TIMEOUT on the one assertion that
# cases.tsv names. A pass, a time-out or any other failing assertion is a
# miss, and formal-bad then fails. The two age invariants relate ghost
# registers that the proof sets from the same row start, so no RTL change
# breaks them, and their patches change the proof's ghost counter. The
# cases are separate targets, so make -j3 formal-bad runs them in parallel.
FORMAL_BAD_WORK    := $(BUILD)/formal_bad
FORMAL_BAD_INPUTS  := $(ROOT)/tests/cases/formal_bad
FORMAL_BAD_CASES   := held_words m1_age m2_age
FORMAL_BAD_TIMEOUT := 1800
FORMAL_BAD_RUNS    := $(addprefix formal-bad-,$(FORMAL_BAD_CASES))
formal_bad_line     = printf '%-11s %-13s %-24s %-36s %-9s %-8s %-5s %-8s %-36s %s\n'

.PHONY: formal-bad $(FORMAL_BAD_RUNS)
formal-bad: $(FORMAL_BAD_RUNS)
	@$(formal_bad_line) invariant task "bad input" "named assertion" expected seen step seconds "failed assertions" verdict \
	  > $(FORMAL_BAD_WORK)/summary.txt
	@failed=0; for name in $(FORMAL_BAD_CASES); do \
	  if [ -s $(FORMAL_BAD_WORK)/$$name.result ]; then cat $(FORMAL_BAD_WORK)/$$name.result; \
	  else $(formal_bad_line) $$name - - - FAIL none - - "no result" MISS; fi; \
	  grep -q ' OK$$' $(FORMAL_BAD_WORK)/$$name.result 2> /dev/null || failed=1; \
	done >> $(FORMAL_BAD_WORK)/summary.txt; \
	cat $(FORMAL_BAD_WORK)/summary.txt; \
	exit $$failed

# Each case writes one summary line to $(FORMAL_BAD_WORK)/<case>.result
$(FORMAL_BAD_RUNS): formal-bad-%:
	@dir=$(FORMAL_BAD_WORK)/$*; rm -rf $$dir $$dir.log $$dir.result; mkdir -p $$dir/views; \
	cp -r $(ROOT)/rtl $(ROOT)/formal $$dir/; cp $(ROOT)/views/fakeregfile_64x64.sv $$dir/views/; \
	IFS=$$'\t' read -r name task patch depth file text < <(awk -F '\t' '$$1 == "$*"' $(FORMAL_BAD_INPUTS)/cases.tsv); \
	sby_file=$$dir/formal/formal_bad.sby; seen=ERROR; step=-; seconds=-; where=-; line=0; \
	sed -e 's/^~hazard_entry_cover: mode prove$$/~hazard_entry_cover: mode bmc/' \
	    -e "s/^$$task: depth [0-9]*$$/$$task: depth $$depth/" \
	    -e "s/^$$task: timeout [0-9]*$$/$$task: timeout $(FORMAL_BAD_TIMEOUT)/" \
	    $$dir/formal/wge_lane_mutants.sby > $$sby_file; \
	if [ "$$name" != "$*" ]; then where="no line in cases.tsv"; \
	elif ! patch -s -p1 -d $$dir < $(FORMAL_BAD_INPUTS)/$$patch > $$dir.log 2>&1; then where="patch does not apply"; \
	elif ! grep -qx '~hazard_entry_cover: mode bmc' $$sby_file || ! grep -qx "$$task: depth $$depth" $$sby_file \
	  || ! grep -qx "$$task: timeout $(FORMAL_BAD_TIMEOUT)" $$sby_file || ! grep -q "^$$task: smtbmc .* z3 " $$sby_file; then \
	  where="task options not set"; \
	elif [ "$$(grep -cF -- "$$text" $$dir/formal/$$file)" != 1 ]; then where="assertion not found once"; \
	else \
	  line=$$(grep -nF -- "$$text" $$dir/formal/$$file | cut -d: -f1); \
	  start=$$(date +%s); \
	  ( cd $$dir/formal && timeout $$(( $(FORMAL_BAD_TIMEOUT) + 300 )) sby -f -d $$dir/run formal_bad.sby $$task ) >> $$dir.log 2>&1; \
	  seconds=$$(( $$(date +%s) - start )); \
	  seen=$$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $$dir.log | head -n 1); seen=$${seen:-ERROR}; \
	  failures=$$(sed -n 's/.*summary: *failed assertion .* at \([^ ]*\):\([0-9]*\)\.[^ ]* step \([0-9]*\)$$/\1:\2 \3/p' $$dir.log | sort -u); \
	  where=$$(echo "$$failures" | cut -d ' ' -f 1 | sort -u | paste -sd ,); where=$${where:--}; \
	  step=$$(echo "$$failures" | cut -d ' ' -f 2 | sort -u | paste -sd ,); step=$${step:--}; \
	fi; \
	verdict=MISS; if [ "$$seen" = FAIL ] && [ "$$where" = "$$file:$$line" ]; then verdict=OK; fi; \
	$(formal_bad_line) $* "$$task" "$$patch" "$$file:$$line" FAIL "$$seen" "$$step" "$$seconds" "$$where" $$verdict \
	  > $$dir.result
