# =============================================================================
# eco_pre_repair.tcl    The top's edits ahead of the ECO's repair
# =============================================================================
# Sourced by flow/common/eco.tcl (ECO_PRE_REPAIR_TCL) once the cells that
# exist keep their places: new cells made here are legalised and their nets
# routed by the ECO that follows.

# Hold into the sensor's EN and SEL registers, and the divided clocks
source $::env(WGE_FLOW)/eco_sensor.tcl

# Clock pins near the slew limit
source $::env(WGE_FLOW)/eco_clock_slew.tcl
