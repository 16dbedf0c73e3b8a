# ============================================================================
# cell_report.tcl    Cell count, Vt mix and utilisation of a database
# ============================================================================
# Run through the flow's 'run' target: REPORT_ODB names a database in the
# block's result folder; the report goes beside the flow's own reports.

read_db $::env(RESULTS_DIR)/$::env(REPORT_ODB)
set block [ord::get_db_block]
set stem  [file rootname $::env(REPORT_ODB)]

# ----------------------------------------------------------------------------
# Count by kind and threshold voltage
# ----------------------------------------------------------------------------
# Taps and fill are physical only and count apart from the logic cells.
# Filler cells only close the rows, so they stay out of the utilisation.
set counts [dict create cells 0 macros 0 taps 0 fill 0 flops 0 scan_flops 0 \
  clock_gates 0 buffers 0 clock_buffers 0 hold_buffers 0 LVT 0 RVT 0 SLVT 0]
set cell_area  0.0
set tap_area   0.0
set fill_area  0.0
set macro_area 0.0

proc add_count { key } {
  upvar counts counts
  dict incr counts $key
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr { [ord::dbu_to_microns [$master getWidth]] \
                   * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    add_count macros
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [$master getType] == "CORE_SPACER" } {
    add_count fill
    set fill_area [expr { $fill_area + $area }]
    continue
  }
  if { [$master getType] in { CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST } } {
    add_count taps
    set tap_area [expr { $tap_area + $area }]
    continue
  }
  add_count cells
  set cell_area [expr { $cell_area + $area }]

  if { [regexp {^SDF} $name] } {
    add_count scan_flops
    add_count flops
  } elseif { [regexp {^DFF} $name] } {
    add_count flops
  } elseif { [regexp {^ICG} $name] } {
    add_count clock_gates
  } elseif { [regexp {^(BUF|INV|HB)} $name] } {
    add_count buffers
    # Tree cells drive clock nets; the resizer names its hold buffers hold*
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK" } {
        add_count clock_buffers
      }
    }
    if { [string match hold* [$inst getName]] } {
      add_count hold_buffers
    }
  }

  switch -regexp -- $name {
    {_SL$}  { add_count SLVT }
    {_L$}   { add_count LVT }
    {_R$}   { add_count RVT }
  }
}

# ----------------------------------------------------------------------------
# Utilisation over the core
# ----------------------------------------------------------------------------
set core      [$block getCoreArea]
set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
set die       [$block getDieArea]
set total     [dict get $counts cells]

set report [open $::env(REPORTS_DIR)/$stem.cells.txt w]
puts $report "Cells of $::env(DESIGN_NAME) in $::env(REPORT_ODB)"
puts $report [format "  %-28s %10d" "logic cells" $total]
puts $report [format "  %-28s %10d" "  registers" [dict get $counts flops]]
puts $report [format "  %-28s %10d" "  scan registers" [dict get $counts scan_flops]]
puts $report [format "  %-28s %10d" "  clock gates" [dict get $counts clock_gates]]
puts $report [format "  %-28s %10d" "  buffers and inverters" [dict get $counts buffers]]
puts $report [format "  %-28s %10d" "    on clock nets" [dict get $counts clock_buffers]]
puts $report [format "  %-28s %10d" "    hold buffers" [dict get $counts hold_buffers]]
foreach vt { LVT RVT SLVT } {
  set share [expr { $total > 0 ? 100.0 * [dict get $counts $vt] / $total : 0.0 }]
  puts $report [format "  %-28s %10d  %5.1f %%" "  $vt" [dict get $counts $vt] $share]
}
puts $report [format "  %-28s %10d" "taps" [dict get $counts taps]]
puts $report [format "  %-28s %10d" "filler cells" [dict get $counts fill]]
puts $report [format "  %-28s %10d" "macros" [dict get $counts macros]]
puts $report [format "  %-28s %10.1f um2" "logic cell area" $cell_area]
puts $report [format "  %-28s %10.1f um2" "tap area" $tap_area]
puts $report [format "  %-28s %10.1f um2" "filler area" $fill_area]
puts $report [format "  %-28s %10.1f um2" "macro area" $macro_area]
if { $core_area > 0 } {
  puts $report [format "  %-28s %10.3f x %.3f um" "outline" \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
  puts $report [format "  %-28s %10.1f um2" "core area" $core_area]
  puts $report [format "  %-28s %10.1f %%" "utilisation" \
    [expr { 100.0 * ($cell_area + $tap_area + $macro_area) / $core_area }]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/$stem.cells.txt]
