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
CI_OUT          := $(BUILD)/ci
LANE_VIEW_FILES := $(addprefix $(BUILD)/wge_lane/abstract/,wge_lane.lef wge_lane_slow.lib wge_lane_typical.lib wge_lane_fast.lib)
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-place ci-early

ci: ci-function ci-place ci-early checks-ci

ci-function: model-test
	signoff run signoff/wge_lane.toml --only $(FUNCTION_CHECKS) --out $(CI_OUT)/wge_lane
	signoff run signoff/wge.toml --only $(FUNCTION_CHECKS) --out $(CI_OUT)/wge

ci-place: lane-place
	mkdir -p $(LANE_ABSTRACT)
	$(foreach corner,slow typical fast,$(call lane_script,$(COMMON_FLOW)/abstract.tcl,7_abstract_placed_$(corner), \
	  CORNERS=$(corner) ABSTRACT_ODB=$(LANE_WORK)/placed.odb ABSTRACT_DIR=$(LANE_ABSTRACT) \
	  ABSTRACT_CORNER=$(corner) ABSTRACT_SDC=$(LANE_VIEWS_SDC) ABSTRACT_CLOCKS=ideal) &&) true
	$(MAKE) top-place $(foreach view,$(LANE_VIEW_FILES),-o $(view))

ci-early: ci-place
	signoff run signoff/wge_lane.toml --early $(BUILD)/wge_lane/placed.odb --out $(CI_OUT)/wge_lane.early
	signoff run signoff/wge.toml --early $(BUILD)/wge/placed.odb --out $(CI_OUT)/wge.early

# =============================================================================
# Sign-off
# =============================================================================
# Both levels from a clean checkout to GDS, then the full sign-off of each
# and the project's own checks.
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: signoff signoff-lane signoff-top

signoff: signoff-lane signoff-top checks

signoff-lane: lane
	signoff run signoff/wge_lane.toml --out $(SIGNOFF_OUT)/wge_lane

signoff-top: top signoff-lane
	signoff run signoff/wge.toml --out $(SIGNOFF_OUT)/wge

# =============================================================================
# Hand-off views
# =============================================================================
# GDS, LEF, Liberty, netlists, SPEF and SDC of both levels, and the sensor's
# views, collected from the signed-off build. The netlists and SPEF are the
# ones that the sign-off run wrote and timed.
HANDOFF := $(BUILD)/handoff

.PHONY: handoff

handoff: signoff
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/wge $(HANDOFF)/wge_lane $(HANDOFF)/wge_sensor $(HANDOFF)/sdc
	cp $(BUILD)/wge/final.gds $(HANDOFF)/wge/wge.gds
	cp $(SIGNOFF_OUT)/wge/layout/final.v $(HANDOFF)/wge/wge.v
	cp $(SIGNOFF_OUT)/wge/parasitics/*.spef $(HANDOFF)/wge/
	cp $(BUILD)/wge_lane/final.gds $(HANDOFF)/wge_lane/wge_lane.gds
	cp $(LANE_VIEW_FILES) $(HANDOFF)/wge_lane/
	cp $(SIGNOFF_OUT)/wge_lane/layout/final.v $(HANDOFF)/wge_lane/wge_lane.v
	cp $(SIGNOFF_OUT)/wge_lane/parasitics/*.spef $(HANDOFF)/wge_lane/
	cp views/wge_sensor.lef views/wge_sensor_*.lib views/wge_sensor.sv $(HANDOFF)/wge_sensor/
	cp sdc/*.sdc sdc/*.tcl $(HANDOFF)/sdc/
	ls -R $(HANDOFF)
