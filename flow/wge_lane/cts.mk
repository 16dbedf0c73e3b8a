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

# The ECO reads clock nets' double spacing back on the trunk layers only,
# above these (flow/common/eco.tcl)
export CLOCK_ACCESS_LAYERS = M1 M2 M3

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
# Hold: the flow's estimate is optimistic against extraction. With a 14 ps
# margin after global routing, sign-off read 6.8 ps at FF (lane-route-3);
# with 6 ps the same layout would miss. The step applies to every path, so
# the margin does. The hold repair that the margin once cost was mostly on
# scan hops between registers of different gated branches, which the
# chains no longer take after they are reordered behind the tree.
# Setup: detailed routing gave back 20 to 45 ps on ASAP7 blocks, so a small
# margin suffices.
export HOLD_SLACK_MARGIN   = 14
export SETUP_SLACK_MARGIN  = 5

# Scan inputs are held out of the 14 ps margin and repaired at their own
# (flow/common/scan_hold.tcl). On the lane's scan hops that share a clock
# gate the estimate errs by at most 1.8 ps in 99 hops of 100 (lane-route-8,
# FF), as at the top (specification, 4.8).
export SCAN_HOLD_MARGIN    = 10
