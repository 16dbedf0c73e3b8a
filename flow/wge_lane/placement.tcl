# ============================================================================
# placement.tcl    Lane steps after global placement
# ============================================================================
# Sourced by the flow after timing-driven global placement
# (POST_GLOBAL_PLACE_TCL), ahead of the placement repair, which then buffers
# the new scan nets.

# Scan chains by location
source $::env(FLOW_COMMON_DIR)/scan_stitch.tcl

# The floorplan buffered the ports while the scan outputs were still tied
# low. Each now switches with its chain's last register and gets an output
# buffer like every other port. The stitch edited the database directly,
# so the parasitics are estimated afresh before the resizer's command.
estimate_parasitics -placement
set port_buffer $::env(LANE_PORT_BUFFER)
for { set chain 0 } { $chain < $::env(SCAN_CHAINS) } { incr chain } {
  set port [get_ports "$::env(SCAN_OUT_PORT)\[$chain\]"]
  insert_buffer -buffer_cell $port_buffer -load_pins $port -buffer_name scan_out_buffer_$chain
}
estimate_parasitics -placement
