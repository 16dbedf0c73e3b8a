# =============================================================================
# cts_prepare.tcl    Clock wire model and lane clock pins before the tree
# =============================================================================
# Sourced by the flow ahead of the tree builder (PRE_CTS_TCL). Hooks run
# inside a procedure, so what cts_repair.tcl reads later is kept global.

# -----------------------------------------------------------------------------
# Clock wire model
# -----------------------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um; the tree routes on M4 to
# M6, and M5 gives 19 ohm/um.
set_wire_rc -clock -layer $::env(WGE_CLOCK_LAYER)

# -----------------------------------------------------------------------------
# Lane clock pins
# -----------------------------------------------------------------------------
# Left on the clock port's net, the eight lanes would get a macro tree of
# their own, which ignores the tree inside each lane. They are taken off
# here and fed after the tree is built (cts_repair.tcl), each by its own
# buffer chain timed so that the lane's registers are clocked with the top's.
source $::env(FLOW_COMMON_DIR)/macro_clock_pins.tcl
set ::wge_lane_clock_pins [take_macro_clock_pins]
utl::info FLW 940 "Took [llength $::wge_lane_clock_pins] block clock pins off the clock nets\
  until the tree is built."
