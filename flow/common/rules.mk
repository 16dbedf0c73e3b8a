# ============================================================================
# rules.mk    Shared make settings of the block flows
# ============================================================================
# Included by the root Makefile, which defines ROOT, BUILD, FLOW_HOME and
# PYTHON. Each block's rules.mk calls the flow through $(call orfs,...).

COMMON_FLOW := $(ROOT)/flow/common

# Threads given to OpenROAD and Yosys by every stage
FLOW_CORES ?= 6

# Python with the klayout module, used by the flow's GDS steps
FLOW_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

# Cells the platform bars, plus DFFHQx4: Yosys prefers it for every register,
# and it has no scan twin. Scan flops and clock gates come from the scripts,
# never from the mapper.
DONT_USE_BASE  = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*
DONT_USE_SYNTH = $(DONT_USE_BASE) SDF*
# After the scan swap the scan flops may be resized, but never the
# falling-edge ones, and no plain register may come back.
DONT_USE_PNR   = $(DONT_USE_BASE) SDFL* DFFH* DFFL*

# ----------------------------------------------------------------------------
# Flow call
# ----------------------------------------------------------------------------
# $(call orfs,CONFIG,WORK_HOME,TARGETS,VARIABLES)
orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(1) WORK_HOME=$(2) FLOW_VARIANT=base \
         NUM_CORES=$(FLOW_CORES) PYTHON_EXE=$(FLOW_PYTHON) $(4) $(3)

# $(call orfs_results,WORK_HOME,BLOCK): the flow's result folder of a block
orfs_results = $(2:%=$(1)/results/asap7/%/base)
orfs_reports = $(2:%=$(1)/reports/asap7/%/base)
orfs_logs    = $(2:%=$(1)/logs/asap7/%/base)

# $(call layout_image,LOG,VARIABLES): a picture drawn off screen by the GUI
layout_image = env QT_QPA_PLATFORM=offscreen $(2) openroad -no_init -no_splash \
                 -threads $(FLOW_CORES) -exit $(COMMON_FLOW)/layout_image.tcl > $(1) 2>&1 \
               || { tail -20 $(1); exit 1; }
