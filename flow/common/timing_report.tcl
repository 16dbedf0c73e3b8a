# ============================================================================
# timing_report.tcl    Setup summary and worst paths of a placed database
# ============================================================================
# Run through the flow's 'run' target with one corner loaded (CORNERS):
# REPORT_ODB names a database in the result folder, REPORT_SDC optionally a
# mode's SDC in place of the stage's own. Clocks are ideal before the tree.
# Writes REPORTS_DIR/<stem>.timing.txt.

source $::env(SCRIPTS_DIR)/load.tcl
set stem [file rootname $::env(REPORT_ODB)]
if { [info exists ::env(REPORT_SDC)] && $::env(REPORT_SDC) != "" } {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$::env(REPORT_ODB)
  read_sdc $::env(REPORT_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set mode [file rootname [file tail $::env(REPORT_SDC)]]
} else {
  load_design $::env(REPORT_ODB) $stem.sdc
  set mode $stem.sdc
}
estimate_parasitics -placement

# Paths listed in full
set path_count 10

set report_file $::env(REPORTS_DIR)/$stem.timing.txt
set report [open $report_file w]

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
puts $report "Setup of $::env(DESIGN_NAME) in $::env(REPORT_ODB), corner $::env(CORNERS), constraints $mode"
puts $report [format "  %-32s %10.1f ps" "worst setup slack" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "  %-32s %10.1f ps" "total negative slack" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "  %-32s %10d" "failing setup endpoints" [sta::endpoint_violation_count max]]
puts $report [format "  %-32s %10.1f ps" "worst hold slack (ideal clocks)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# ----------------------------------------------------------------------------
# Worst paths, one per endpoint
# ----------------------------------------------------------------------------
# Logic depth counts the cells between the launching and capturing
# registers (or ports), buffers and inverters included.
puts $report ""
puts $report [format "  %-4s %8s %6s  %-44s %s" "path" "slack" "depth" "startpoint" "endpoint"]
set path_ends [find_timing_paths -path_delay max -group_path_count $path_count \
  -endpoint_path_count 1 -sort_by_slack]
set path_ends [lrange [lsort -command { apply { { a b } {
  expr { [get_property $a slack] < [get_property $b slack] ? -1 : 1 } } } } $path_ends] \
  0 [expr { $path_count - 1 }]]
set index 0
foreach path_end $path_ends {
  incr index
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if { [get_property $pin is_port] } {
      continue
    }
    set inst [get_property $pin full_name]
    set inst [string range $inst 0 [expr { [string last / $inst] - 1 }]]
    if { [lsearch -exact $cells $inst] < 0 } {
      lappend cells $inst
    }
  }
  set depth [expr { max(0, [llength $cells] - 2) }]
  set start [get_full_name [get_property $path_end startpoint]]
  set end   [get_full_name [get_property $path_end endpoint]]
  puts $report [format "  %-4d %8.1f %6d  %-44s %s" $index [get_property $path_end slack] \
    $depth $start $end]
}
close $report

# The full paths go to a second file.
set paths_file $::env(REPORTS_DIR)/$stem.paths.txt
report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
  -fields { fanout cap slew input_pins } -digits 1 > $paths_file
puts [exec cat $report_file]
