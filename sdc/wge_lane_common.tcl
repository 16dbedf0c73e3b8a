# ============================================================================
# wge_lane_common.tcl    Clock, derates and port environment of the lane
# ============================================================================
# Sourced by the lane's mode files after they set clk_period.
# Units are ps and fF, as in the ASAP7 Liberty.

source /opt/signoff/sdc.tcl

# The views file leaves the inputs undriven
if {![info exists ports_driven]} {
    set ports_driven 1
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period $clk_period [get_ports clk]

set setup_uncertainty 32
set hold_uncertainty  10
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold  $hold_uncertainty  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register files have a typical view only, which stands in every corner
set regfile_early 0.90
set regfile_late  1.10
set regfile_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early $regfile_early $regfile_cells
set_timing_derate -cell_delay -late  $regfile_late  $regfile_cells

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

# Every lane pin faces a buffer or a flop of the top across the spine. The
# views for the top are written without any input driver: write_timing_model
# would count the driver's delay into every arc, which makes hold at the
# top read easier than in flat timing.
set port_driver BUFx2_ASAP7_75t_R
set port_load   4
if {$ports_driven} {
    set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}
set_load $port_load [all_outputs]
