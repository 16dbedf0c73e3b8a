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
