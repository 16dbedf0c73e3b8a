# ============================================================================
# wge.toml    Sign-off configuration of the engine top
# ============================================================================
# The drop analysis is fed at the bump pads: wge_bumps.toml holds their
# footprints on the M9 straps, written by flow/wge/bumps.tcl (make top-bumps).
include = ["signoff/wge.limits.toml", "signoff/wge_bumps.toml"]
design  = "design.json"

[files]
synth = "build/wge/synth.v"
odb   = "build/wge/final.odb"
gds   = "build/wge/final.gds"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The SDC also puts the divided clock on the input of the conversion clock's
# gate (cnv_div), so that the gate's enable is timed against it. It is the
# same clock as cnv_clk ahead of the gate and takes cnv_clk's limits.
[[timing.clock]]
name           = "cnv_div"
modes          = ["func"]
period_ns      = 34.132
uncertainty_ns = [0.010, 0.032]

[[timing.clock]]
name           = "cnv_div"
modes          = ["shift"]
period_ns      = 320.0
uncertainty_ns = [0.010, 0.032]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["sdc/wge_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/wge_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The register files sit inside the hardened lanes. The kit's models have
# other ports; these follow the kit's LEF and Liberty.
[[macro]]
name  = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["views/fakeregfile_64x64.sv"]

# Thermal and supply sensor: a black box with the analog team's views
[[macro]]
name  = "wge_sensor"
lef   = "views/wge_sensor.lef"
lib   = { slow = "views/wge_sensor_slow.lib", typical = "views/wge_sensor_typical.lib", fast = "views/wge_sensor_fast.lib" }
model = ["views/wge_sensor_pkg.sv", "views/wge_sensor.sv"]

# Lane partition, hardened once and placed eight times
[[macro]]
name = "wge_lane"
lef  = "build/wge_lane/abstract/wge_lane.lef"
gds  = "build/wge_lane/final.gds"
lib  = { slow = "build/wge_lane/abstract/wge_lane_slow.lib", typical = "build/wge_lane/abstract/wge_lane_typical.lib", fast = "build/wge_lane/abstract/wge_lane_fast.lib" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Registers are named by instance; synthesis appends the flop type ($_DFF_...).
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "the asynchronous reset pin reaches only the two-flop reset synchronisers of the clk and rp_clk domains"

# Register copy between rp_clk and clk: a four-phase request, and an
# acknowledge in two levels (taken, then acknowledged with the snapshot),
# each through a two-flop synchroniser
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs*copy_req*", "u_config*copy_taken*", "u_config*copy_ack*"]
reason = "four-phase request (rp_clk to clk) and two-level acknowledge (clk to rp_clk) of the register copy"

# Each domain's reset clears the other domain's synchroniser of that
# handshake at once, so that a level synchronised before the reset is never
# taken after it, also with the synchroniser's clock stopped (interface
# specification 6.3)
[[crossing]]
scheme = "reset"
from   = ["clk_rst*", "u_rp_reset_sync*"]
to     = ["u_regs*ack_meta*", "u_regs*ack_seen*", "u_config*req_meta*", "u_config*req_seen*"]
reason = "the clk domain's registered reset clears the acknowledge synchroniser of the rp_clk side, and the rp_clk domain's synchronised reset clears the request synchroniser of the clk side; both are two-flop chains that take nothing else"

# The copied registers and the status snapshot are held for the whole
# handshake and taken only on the edge that the synchronised request (or
# acknowledge) selects.
[[crossing]]
scheme = "qualified"
from   = ["u_regs*copy_rows*", "u_regs*copy_cols*", "u_regs*copy_lane_mask*", "u_regs*copy_control*",
          "u_regs*copy_thermal*", "u_regs*copy_supply*", "u_regs*copy_clear_late*", "u_config*status_copy*"]
reason = "held while the request or acknowledge is high, and loaded only under the synchronised request or acknowledge"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# After stitching, each lane's first scan input is driven by the last
# register of the top's chain segment instead of the scan_in port. With
# scan_en at 0 the lane never reads that pin (the lane's own sign-off compares
# it with scan_en held at 0), so it is held at 0 in both netlists.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "wge_lane/scan_in[0]" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; in the RTL the top chains only pass through the lanes, whose scan_out is tied low, and the lanes' first scan inputs are rewired to the top's chain segments"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------
# Lockup latches join scan chain segments of different clocks
[[allow]]
what   = "latch"
names  = ["wge_scan_lockup_*"]
reason = "DLLx1 lockup latches that the scan stitching puts where a chain passes from one clock's registers to another's"

[[allow]]
what   = "constant_output"
names  = ["rp_rdata[27]", "rp_rdata[29]", "rp_rdata[31]"]
reason = "these bits are zero in every register of the map, the ID value 0x5747_4501 included (interface specification, register map)"

[[allow]]
what   = "unread_input"
names  = ["rp_addr[0]", "rp_addr[1]", "rp_wdata[24]", "rp_wdata[25]", "rp_wdata[26]", "rp_wdata[27]",
          "rp_wdata[28]", "rp_wdata[29]", "rp_wdata[30]", "rp_wdata[31]"]
reason = "registers are word addressed, so the byte offset is ignored, and no writable field lies above bit 23 (interface specification, register map)"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"
