# Briarwood-WGE lane partition (wge_lane): limits from the specification.
# One lane is hardened once and placed eight times in the top level wge.
kind = "block"
kit = "asap7"
# Planned size about 24,000 cells; the ceiling is twice that, since synthesis
# settings alone move the count by about half.
cells = 48000

[limits]
# Static IR drop: 3% of the 0.7 V core rail.
ir_drop_pct = 3

[routing]
# Lanes route on M1..M6; the top uses M7 over them and M8/M9 for power.
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
# Power assumed for each memory instance.
fakeregfile_128x64 = 2.5   # accumulator bank
fakeregfile_64x64 = 1.2    # stream buffer

# Core clock, 937.5 MHz, in functional mode.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0666
uncertainty_ns = [0.010, 0.032]

# Scan shift at 100 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.032]

# Outline from RTL freeze on: 90.72 x 106.92 um, the lane at 52% utilisation.
[[goal]]
figure = "die_area_um2"
max = 9700
