# ============================================================================
# synth.tcl    Yosys synthesis with inferred clock gates
# ============================================================================
# Run by the flow as its SYNTH_SCRIPT, after the canonicalised RTL is written.
# The block is named by DESIGN_NAME; every other name comes from the
# environment, so the lane and the top share this script.

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Clock-gate wrappers
# ----------------------------------------------------------------------------
# Each wrapper becomes one ICG instance named u_icg before flattening, so
# the generated clocks and the test enable keep a fixed pin. The front end
# names a module copy per instance, so the copies are retyped first.
set wrapper $::env(CLOCK_GATE_WRAPPER)
chtype -set $wrapper t:$wrapper t:$wrapper\$*
techmap -map $::env(CLOCK_GATE_MAP_FILE)
setattr -set wrapper_gate 1 t:$::env(CLOCK_GATE_CELL)
hierarchy -check -top $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
set synth_args [env_var_or_empty SYNTH_ARGS]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
renames -wire
opt -purge

# ----------------------------------------------------------------------------
# Inferred clock gates
# ----------------------------------------------------------------------------
# Registers that share a clock and an enable lose their enable mux to one ICG.
# Registers whose synchronous reset overrides the enable are left alone.
set gate_cell $::env(CLOCK_GATE_CELL)
lassign $::env(CLOCK_GATE_PINS) gate_enable gate_clock gate_output gate_test
clockgate -pos $gate_cell $gate_enable:$gate_clock:$gate_output \
  -tie_lo $gate_test -min_net_size $::env(CLOCK_GATE_MIN_REGISTERS)

# In shift mode every gated register must shift, so the inferred gates take
# their test enable from the block's test-mode port instead of a tie.
yosys cd $::env(DESIGN_NAME)
set inferred_gates [tee -q -s result.string select -list t:$gate_cell a:wrapper_gate %d]
foreach gate [split [string trim $inferred_gates] "\n"] {
  if { $gate == "" } {
    continue
  }
  set gate_name [lindex [split $gate "/"] end]
  connect -port $gate_name $gate_test $::env(CLOCK_GATE_TEST_PORT)
}
yosys cd ..
setattr -unset wrapper_gate t:$gate_cell
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:$gate_cell

# ----------------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------------
if { [env_var_exists_and_non_empty ADDER_MAP_FILE] } {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}

if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}

dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
