# ============================================================================
# abstract.tcl    LEF and Liberty views of a hardened block
# ============================================================================
# Run through the flow's 'run' target once for each corner, with that
# corner alone loaded (CORNERS): with several loaded, every model would take
# the slow corner's clock-to-output and hide hold at the top.
#   ABSTRACT_ODB     placed or routed database
#   ABSTRACT_SDC     the block's SDC for views (inputs undriven)
#   ABSTRACT_CORNER  corner name, also the suffix of the Liberty file
#   ABSTRACT_DIR     output folder; the LEF is written with the slow corner
#   ABSTRACT_CLOCKS  'ideal' before the clock tree, 'propagated' after it
#   ABSTRACT_SPEF    optional: extracted parasitics of a routed database,
#                    in place of the placement estimate

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ABSTRACT_ODB)

# With the tree built, the SDC's port budgets count from the registers'
# mean clock arrival.
if { $::env(ABSTRACT_CLOCKS) == "propagated" } {
  set ::clock_tree_built 1
}
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set corner $::env(ABSTRACT_CORNER)
set design $::env(DESIGN_NAME)

# Before the clock tree the clocks stay ideal; the model then carries no
# insertion delay, which the top must add from the tree that the block gets.
if { $::env(ABSTRACT_CLOCKS) == "propagated" } {
  set_propagated_clock [all_clocks]
}
if { [info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) != "" } {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}

# Mean clock arrival at the block's registers. The model's clock pin
# carries only the tree's shortest and longest paths, and the top balances
# its own registers against this mean.
if { $::env(ABSTRACT_CLOCKS) == "propagated" } {
  lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
  set stream [open $::env(ABSTRACT_DIR)/${design}_$corner.clock w]
  puts $stream [format "clk mean_arrival_ps %.1f registers %d" \
    [sta::time_sta_ui [lindex [dict values $clock_means] 0]] [dict size $clock_pins]]
  close $stream
}

# write_timing_model counts source latency into the arcs
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design \
  $::env(ABSTRACT_DIR)/${design}_$corner.lib

if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$design.lef
}
