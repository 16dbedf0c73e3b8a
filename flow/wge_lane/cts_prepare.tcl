# ============================================================================
# cts_prepare.tcl    Clock wire model and register-file clock pins
# ============================================================================
# Sourced by the flow ahead of the tree builder (PRE_CTS_TCL). The flow
# sources hooks inside a procedure, so what cts_repair.tcl reads later is
# kept in global variables.

# ----------------------------------------------------------------------------
# Clock wire model
# ----------------------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um, more than twice what the
# tree's upper layers give (M5: 19 ohm/um). The tree is routed on M4 to M6.
set_wire_rc -clock -layer $::env(LANE_CLOCK_LAYER)

# ----------------------------------------------------------------------------
# Register-file clock pins
# ----------------------------------------------------------------------------
# Left on the clock port's net, the register files' clock pins would get a
# macro tree of their own, clocked well before the registers they talk to.
# A buffer of their own ahead of the tree does not serve either: the tree
# builder then skips the whole net (CTS-0105). So every macro pin on a
# clock source's net is taken off it here, and cts_repair.tcl hangs it on
# the built tree.
source $::env(FLOW_COMMON_DIR)/macro_clock_pins.tcl
set ::lane_macro_clock_pins [take_macro_clock_pins]
utl::info FLW 930 "Took [llength $::lane_macro_clock_pins] macro clock pins off the clock nets\
  until the tree is built."
