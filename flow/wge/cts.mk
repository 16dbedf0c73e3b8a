# =============================================================================
# cts.mk    Clock tree and post-tree repair settings of the top
# =============================================================================

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The tree clocks the top's registers, its clock gates and, behind the
# sensor's gate, the falling-edge EN and SEL registers and the sensor's CLK
# pin. The register files sit inside the lanes. One buffer size, in the
# registers' Vt (LVT, the first of ASAP7_USE_VT), with clock wires
# estimated at M5's resistance, as for the lane.
export CTS_BUF_LIST       = BUFx12_ASAP7_75t_L
export WGE_CLOCK_LAYER    = M5

# Clock nets keep the tree's double spacing above these layers only, here
# and in the ECO
export CLOCK_ACCESS_LAYERS = M1 M2 M3

# The lanes' clock pins are taken off the clock net before the tree is
# built (cts_prepare.tcl). After it, each lane gets its own buffer chain
# from the port, and the top's tree and the chains are balanced so that the
# lanes' registers, at the insertion delay that their slow view gives, are
# clocked with the top's (cts_repair.tcl).
# A lane's clock pin loads more than a register's, so each chain ends in
# the largest buffer.
export PRE_CTS_TCL           = $(WGE_FLOW)/cts_prepare.tcl
export WGE_LANE_CLOCK_SLOW   = $(LANE_ABSTRACT)/wge_lane_slow.clock
export WGE_BALANCE_CORNER    = slow
export WGE_LANE_CLOCK_DRIVER = BUFx24_ASAP7_75t_L

# The stock repair runs against the constraints from before the tree.
# cts_repair.tcl reads the SDC again once the tree is built, so that the
# port budgets count from the registers' mean arrival, then repairs setup
# and hold at both corners.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL       = $(WGE_FLOW)/cts_repair.tcl
export WGE_CTS_SDC        = $(SDC_FILE)

# Repair margins, in the SDC's ps, here and after global routing. Hold:
# the flow's estimate is about 7 ps optimistic against extraction (the
# lane's 14 ps margin gave 6.8 ps at sign-off), and the ECO stage repairs
# the rest at 5 ps on extracted parasitics. A 15 ps margin leaves that
# stage a few endpoints instead of every one the tree's repair touched.
export SETUP_SLACK_MARGIN  = 0
export HOLD_SLACK_MARGIN   = 15
export TNS_END_PERCENT     = 100

# Scan inputs are held out of the 15 ps margin and repaired at their own
# (cts_repair.tcl), derived in the specification (4.8): a hop's launch and
# capture mostly share a clock gate, and the estimate errs there by at most
# 2 ps in 99 hops of 100 (top-route-9, FF), so 10 ps leaves at least 8 ps
# after extraction on all but a few, which the ECO repairs.
export SCAN_HOLD_MARGIN    = 10
