# =============================================================================
# scan_hold.tcl    Hold repair of scan inputs at their own margin
# =============================================================================
# Sourced by both levels' tree repair and ahead of their global-route
# repair. A scan hop runs from one register's QN to the next one's SI, and
# after the chains' reorder most hops share their clock gate, where the
# estimate's hold error is a few ps at most. The scan inputs are therefore
# held out of the repair at the stage's hold margin and, after the tree,
# repaired at SCAN_HOLD_MARGIN on their own. The exception is lifted before
# a stage writes its SDC (grt_summary.tcl after global routing).

proc scan_inputs { } {
  return [get_pins -quiet -of_objects [all_registers -edge_triggered] -filter "name == SI"]
}

# Scan inputs out of the hold repair that follows
proc hold_repair_without_scan { } {
  set ::wge_scan_inputs [scan_inputs]
  set_false_path -hold -to $::wge_scan_inputs
}

# The stage's repair without the scan inputs, then theirs at their margin
proc repair_timing_scan_apart { } {
  hold_repair_without_scan
  utl::info FLW 947 "[llength $::wge_scan_inputs] scan inputs repaired for hold at $::env(SCAN_HOLD_MARGIN) ps."
  repair_timing_helper
  unset_path_exceptions -hold -to $::wge_scan_inputs
  unset ::wge_scan_inputs
  repair_timing -hold -hold_margin $::env(SCAN_HOLD_MARGIN) -verbose
}
