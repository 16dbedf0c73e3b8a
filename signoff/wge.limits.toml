# Briarwood-WGE engine, top level (wge): limits from the specification.
# Eight hardened wge_lane instances, the wge_sensor macro and the shared top logic.
kind = "block"
kit = "asap7"
# Planned size of the top's own logic about 14,000 cells; the ceiling is twice that.
cells = 28000

[limits]
# Static IR drop: 3% of the 0.7 V core rail. The sensor rail's 2% is measured
# by the project's own script from this run's drop/VDD_SNS and drop/VSS_SNS items.
ir_drop_pct = 3

[routing]
# The top routes signals to M7; M8 and M9 carry power.
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
wge_sensor = 0.1

[timing]
# Longest bound on a clock-domain crossing or the asynchronous reset: one core period.
max_delay_ns = 1.0666

# Sensor conversion clock, generated at clk/32 (the divided clock's own entry).
[[timing.clock]]
name = "cnv_clk"
modes = ["func"]
period_ns = 34.132
uncertainty_ns = [0.010, 0.032]

# In scan shift the divider runs from the 10 ns shift clock.
[[timing.clock]]
name = "cnv_clk"
modes = ["shift"]
period_ns = 320.0
uncertainty_ns = [0.010, 0.032]
optional = true

# Core clock, 937.5 MHz, shared with the memory controller.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0666
uncertainty_ns = [0.010, 0.032]

# Register port clock, 100 MHz, asynchronous to clk.
[[timing.clock]]
name = "rp_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.032]

# Scan shift at 100 MHz on every clock.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.032]

# Operand port from the NPU core's local memory: 430 ps input delay;
# its ready output is held to the drain's 480 ps.
[[timing.port]]
name = "opd_*"
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.48]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Drain port to the local memory: 480 ps output delay; its ready input is held
# to the operands' 430 ps.
[[timing.port]]
name = "drn_*"
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.48]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Throttle request to the NPU's power manager: 530 ps output delay.
[[timing.port]]
name = "thr_*"
modes = ["func"]
output_ns = [0.0, 0.53]
load_ff = 4

# Register port: 4.5 ns each way on rp_clk.
[[timing.port]]
name = "rp_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Every other port in functional mode (clocks, reset, scan and test pins):
# drive and load only; a port that is timed needs a named entry.
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Scan shift at 100 MHz: every port gets 40% of the shift period each way.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Throughput: at 50% density in both operands, at most 85 cycles per token with
# four products per lane per cycle; token time scales with 4/P for P = 2..4.
# The top bench's workload run prints 'FIGURE cycles_per_token' and
# 'FIGURE products_per_cycle'.
[[goal]]
figure = "token_cycles_at_4_products"
value = "bench_cycles_per_token * bench_products_per_cycle / 4"
max = 85

# Outline from RTL freeze on: the L of 517.914 x 252.720 um (bounding box) that
# eight lanes at 52% utilisation, plain channels of at most 12 um, the register
# channel and the spine give.
[[goal]]
figure = "die_area_um2"
max = 130900
