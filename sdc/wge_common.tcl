# ============================================================================
# wge_common.tcl    Clocks, derates and sensor paths of every mode
# ============================================================================
# Sourced by the mode files after they set clk_period and rp_clk_period.
# Units are ps and fF, as in the ASAP7 Liberty.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Core and register port clocks
create_clock -name clk    -period $clk_period    [get_ports clk]
create_clock -name rp_clk -period $rp_clk_period [get_ports rp_clk]

# Conversion clock
set cnv_divide   32
set cnv_gate     [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_cnv_gate*]
set cnv_gate_in  [get_pins -of_objects $cnv_gate -filter "name == CLK"]
set cnv_gate_out [get_pins -of_objects $cnv_gate -filter "name == GCLK"]
# The sensor clock is the top bit of the divider, gated by u_cnv_gate. It is
# defined on the gate's output, where its tree starts; an inverter follows,
# so the macro's falling CLK edge is this clock's rising edge.
create_generated_clock -name cnv_clk -source [get_ports clk] -divide_by $cnv_divide $cnv_gate_out

# The gate's input carries the same divided clock, named apart, so that the
# gate's enable is checked against the edge that closes its latch.
create_generated_clock -name cnv_div -source [get_ports clk] -divide_by $cnv_divide $cnv_gate_in

# Uncertainty
set setup_uncertainty 32
set hold_uncertainty  10
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold  $hold_uncertainty  [all_clocks]

# ----------------------------------------------------------------------------
# Derates, drivers and loads
# ----------------------------------------------------------------------------

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The sensor's arcs are bounds that hold over PVT, the same in all three
# views, so it is derated like a typical-only view.
set sensor_early 0.90
set sensor_late  1.10
set_timing_derate -cell_delay -early $sensor_early [get_lib_cells */wge_sensor]
set_timing_derate -cell_delay -late  $sensor_late  [get_lib_cells */wge_sensor]

# Port environment
set port_driver BUFx2_ASAP7_75t_R
set port_load   4
set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load $port_load [all_outputs]

# ----------------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------------

# One core period bounds each asynchronous path
set async_bound 1066.6

# rst_n is asynchronous at the pin and reaches only the first stages of the
# two reset synchronisers, so it is bounded instead of clocked.
set_max_delay -ignore_clock_latency $async_bound -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Sensor (wge_sensor)
# ----------------------------------------------------------------------------

set sensor       [get_cells -hierarchical -filter "ref_name == wge_sensor"]
set sensor_clock [get_pins -of_objects $sensor -filter "name == CLK"]

# CODE and DONE leave the macro up to 14 ns after the falling edge of its CLK
# pin and are captured by clk flops at the 15th clk edge after it (16.0 ns),
# so setup moves 15 cycles and hold stays at the launching edge. The phase
# counter of wge_sensor_ctrl makes CLK fall on the edge that leaves phase 15
# and loads the capture flops on the edge that leaves phase 30. The top
# bench's sensor run stores a DONE raised 0.1 ns before that edge and flags
# one raised 0.1 ns after it as late. In every top bench run the capture check
# asserts from the ports that thr_req moves only at the third clk edge after
# that edge, or with a register write in flight, and that sensor_late and the
# valid bits read back agree with DONE there.
set_multicycle_path -setup -end 15 -fall_from $sensor_clock -to [get_clocks clk]
set_multicycle_path -hold  -end 14 -fall_from $sensor_clock -to [get_clocks clk]

# CODE turns unknown, and DONE falls, at the next rising edge of CLK, 17.07 ns
# after the falling edge. CLK rises on the edge that leaves phase 31, one clk
# cycle after the capture, so hold from the rise is checked one cycle back.
set_multicycle_path -hold  -end 1 -rise_from $sensor_clock -to [get_clocks clk]
