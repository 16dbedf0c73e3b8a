# ============================================================================
# timing_summary.tcl    Slack, skew and insertion delay at every corner
# ============================================================================
# Sourced by the flow's hooks after the clock tree, global routing and the
# final extraction. Defines write_timing_summary, which appends a short
# table to a report file and prints it; each stage calls it with its own
# parasitics already in place. Times are in ps.

# Register arrivals are measured as sign-off measures them. The SDC brings
# these procedures in; a stage that reads the flow's written SDC has not.
if { [info commands ::clock_arrival::latencies] == "" } {
  source /opt/signoff/sdc.tcl
}

proc write_timing_summary { file_name title } {
  set report [open $file_name a]
  puts $report $title
  puts $report [format "  %-8s %10s %10s %9s %10s %10s %9s" corner \
    "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
  foreach corner [sta::scenes] {
    set failing {}
    foreach min_max { max min } {
      set count 0
      foreach path_end [find_timing_paths -path_delay $min_max -scenes $corner \
                          -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        incr count
      }
      lappend failing $count
    }
    puts $report [format "  %-8s %10.1f %10.1f %9d %10.1f %10.1f %9d" $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [lindex $failing 0] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner] \
      [lindex $failing 1]]
  }

  # Clock arrival at the registers (midway between early and late, as the
  # port budgets count it): spread and mean at each corner, macros apart
  set corner_times [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend corner_times "$clock $corner" [sta::time_sta_ui $time]
      }
    }
  }
  dict for {key times} $corner_times {
    lassign $key clock corner
    set times [lsort -real $times]
    set sum 0.0
    foreach time $times {
      set sum [expr { $sum + $time }]
    }
    puts $report [format "  %-8s clock %s at %d registers: min %6.1f mean %6.1f max %6.1f spread %5.1f ps" \
      $corner $clock [llength $times] [lindex $times 0] [expr { $sum / [llength $times] }] \
      [lindex $times end] [expr { [lindex $times end] - [lindex $times 0] }]]
  }

  # Skew between launching and capturing pins and the tree's latency, as
  # OpenSTA reports them (clock gates and macros included)
  sta::redirect_string_begin
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
  report_clock_latency -digits 1
  puts $report [sta::redirect_string_end]
  close $report
  puts [exec cat $file_name]
}
