# ============================================================================
# cts.mk    Clock tree and post-tree repair settings of wge_lane
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# One buffer size for the whole tree, in the registers' Vt (LVT, the first
# of ASAP7_USE_VT). With clock wires estimated at M5's resistance, BUFx12
# trees on ASAP7 came to about 300 ps of insertion at 50,000 cells, against
# up to 480 ps with the stock buffer choice.
export CTS_BUF_LIST        = BUFx12_ASAP7_75t_L
export LANE_CLOCK_LAYER    = M5

# The register files' clock pins are taken off the clock net before the
# tree is built and hung on the register tree after it (cts_prepare.tcl,
# cts_repair.tcl). The tree builder would otherwise give them a macro tree
# of their own, clocked well before the registers they talk to.
export PRE_CTS_TCL         = $(LANE_FLOW_DIR)/cts_prepare.tcl

# The stock repair runs against the constraints from before the tree, whose
# port delays count from an ideal clock. cts_repair.tcl reads the SDC again
# once the tree is built, so that the port budgets count from the mean
# arrival at the registers, then repairs setup and hold at both corners.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL        = $(LANE_FLOW_DIR)/cts_repair.tcl
export LANE_CTS_SDC        = $(LANE_SDC)

# ----------------------------------------------------------------------------
# Repair margins, in ps
# ----------------------------------------------------------------------------
# Hold: flat timing of the top read hold inside a block 4 to 6 ps worse than
# the block alone, so the lane must keep that much at sign-off. The flow's
# parasitics are estimates: with a 10 ps margin the global-route repair
# left 10.0 ps at the fast corner and sign-off's extraction read 6.6 ps, so
# the margin is 14 ps beyond the SDC's 10 ps hold uncertainty. Most of the
# hold repair is on scan hops between registers of different gated
# branches, one or two BUFx2 each: after the tree, 1,050 endpoints missed
# hold, 1,920 missed it by less than 10 ps and 2,600 by less than 15 ps.
# The same margin holds in the repair after global routing. Setup: detailed
# routing gave back 20 to 45 ps on ASAP7 blocks, so a small margin suffices.
export HOLD_SLACK_MARGIN   = 14
export SETUP_SLACK_MARGIN  = 5
