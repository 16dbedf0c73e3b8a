# ============================================================================
# wge_lane.toml    Sign-off configuration of the lane partition
# ============================================================================
include = "signoff/wge_lane.limits.toml"
design  = "designs/wge_lane.json"

[files]
synth = "build/wge_lane/synth.v"
odb   = "build/wge_lane/final.odb"
gds   = "build/wge_lane/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["sdc/wge_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/wge_lane_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every lane pin is registered inside the lane and faces a spine flop of the
# top. The lane keeps 25% of the core period for its pin-to-flop and
# flop-to-pin paths; the top's 75% (0.8 ns) stands outside as the port delay.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.8]
output_ns = [0.0, 0.8]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Scan shift at 100 MHz: 40% of the shift period each way, as at the top.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's register file models have other ports; these models follow the
# kit's LEF and Liberty.
[[macro]]
name  = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["views/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"
