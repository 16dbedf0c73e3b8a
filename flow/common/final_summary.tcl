# ============================================================================
# final_summary.tcl    Slack, clock figures and worst paths of the layout
# ============================================================================
# Sourced by the flow after its final report (POST_FINAL_REPORT_TCL), which
# has written the extracted 6_final.spef but read it for one corner only.

source $::env(FLOW_COMMON_DIR)/timing_summary.tcl

# Extracted parasitics at every corner
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set summary $::env(REPORTS_DIR)/6_final_summary.txt
file delete $summary
write_timing_summary $summary "Routed layout (extracted parasitics)"

# Worst setup paths at each corner and worst hold paths, one per endpoint
set path_count 5
foreach corner [sta::scenes] {
  foreach check { max min } {
    report_checks -path_delay $check -scenes $corner -group_path_count $path_count \
      -endpoint_path_count 1 -fields { fanout cap slew } -digits 1 \
      > $::env(REPORTS_DIR)/6_final_paths_${check}_$corner.txt
  }
}
