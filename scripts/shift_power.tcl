# ============================================================================
# shift_power.tcl    Scan shift power of one level
# ============================================================================
# openroad -exit, one level a session, with the environment:
#   SHIFT_LEVEL        wge_lane or wge
#   SHIFT_ODB          the level's routed database
#   SHIFT_SPEF         its parasitics
#   SHIFT_LANE_LIB     wge only: the lane's typical Liberty view
#   SHIFT_LANE_RESULT  wge only: this script's output for the lane
#   FLOW_HOME, KIT_LIBERTY_DIR as for the kit's Liberty
# Power is taken at the typical corner (TT), as sign-off takes it.

source [file join [file dirname [info script]] check_lib.tcl]
source [file join [file dirname [info script]] handoff kit_liberty.tcl]

set root  [file normalize [file join [file dirname [info script]] ..]]
set level [required_env shift_power SHIFT_LEVEL]
set title "shift_power $level"
if {$level ni {wge_lane wge}} {
  cannot_run $title "unknown level $level (wge_lane or wge)"
}
set odb    [required_file $title [required_env $title SHIFT_ODB]]
set spef   [required_file $title [required_env $title SHIFT_SPEF]]
set sdc    [required_file $title [file join $root sdc ${level}_shift.sdc]]
set limits [required_file $title [file join $root signoff $level.limits.toml]]

# Random scan data changes a register's output on half the shift cycles
set scan_activity 0.5
set scan_duty     0.5

# ============================================================================
# Libraries, layout and parasitics
# ============================================================================
# OpenSTA drops an activity set on a macro output that has a clock arc and
# no function, and everything that the output drives is left without
# activity. The macros' views are therefore read from copies without their
# output arcs. These copies serve power only, never timing.
proc arcless_copy {title library folder} {
  set stream [open $library r]
  set text   [read $stream]
  close $stream
  set kept    ""
  set removed 0
  set start   0
  while {[regexp -indices -start $start {timing\s*\(\s*\)\s*\{} $text match]} {
    lassign $match first brace
    set depth 0
    for {set last $brace} {$last < [string length $text]} {incr last} {
      set char [string index $text $last]
      if {$char == "\{"} {
        incr depth
      } elseif {$char == "\}"} {
        incr depth -1
        if {$depth == 0} {
          break
        }
      }
    }
    set group [string range $text $first $last]
    append kept [string range $text $start [expr {$first - 1}]]
    if {[regexp {timing_type\s*:\s*"?(setup|hold|recovery|removal|min_pulse|minimum_period|skew|nochange|non_seq|max_clock|min_clock)} $group]} {
      append kept $group
    } else {
      incr removed
    }
    set start [expr {$last + 1}]
  }
  append kept [string range $text $start end]
  if {$removed == 0 || ![regexp {library\s*\(\s*"?([^)"\s]+)} $text -> name]} {
    cannot_run $title "no library name or no output arc in [file tail $library]"
  }
  set copy [file join $folder [file rootname [file tail $library]].power.lib]
  set part $copy.[pid]
  set stream [open $part w]
  puts -nonewline $stream $kept
  close $stream
  file rename -force $part $copy
  return [list $copy $name]
}

# The kit's views of the typical corner, with the clock gates' sequential
# views ungated as for timing in shift; the register files' own views are
# replaced by the copies below.
read_kit_liberty $title typical 0
set nldm   [required_env $title FLOW_HOME]/platforms/asap7/lib/NLDM
set copies [required_env $title KIT_LIBERTY_DIR]

set macro_views [list $nldm/fakeregfile_128x64.lib $nldm/fakeregfile_64x64.lib]
if {$level == "wge"} {
  lappend macro_views [required_env $title SHIFT_LANE_LIB] [file join $root views wge_sensor_typical.lib]
}
set macro_masters {}
foreach library $macro_views {
  lassign [arcless_copy $title [required_file $title $library] $copies] copy name
  read_liberty $copy
  lappend macro_masters {*}[lmap cell [get_lib_cells $name/*] {get_name $cell}]
}
read_db $odb

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

with_output_to_variable text { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  cannot_run $title "report_parasitic_annotation printed no driver counts"
}
note parasitics "[file tail $spef]: $unannotated drivers without parasitics (dummy clock loads and unread inputs), $partial partial"
judge parasitics [expr {$partial == 0}] "$partial drivers with partial parasitics"

# ============================================================================
# Shift mode
# ============================================================================

# The sensor's view copy has no output arcs, so the constraints' sensor
# multicycle paths find no start point and warn (STA-1554)
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

set shift_clocks [get_clocks -quiet {clk rp_clk}]
set periods [lsort -unique [lmap clock $shift_clocks {get_property $clock period}]]
judge clock [expr {[llength $shift_clocks] > 0 && $periods == {10000.0}}] \
  "shift clocks [lmap clock $shift_clocks {get_name $clock}] at [lmap period $periods {format %.1f $period}] ps"

# ============================================================================
# Activity
# ============================================================================
# Every clock gate has test_mode on SE, so the whole tree runs at the shift
# clock. Each scan register's output, and each lockup latch, which passes
# its chain's bit, changes on half the cycles. Other logic takes the
# activity that OpenSTA propagates from them.
set scan_cells   [get_cells -hierarchical -filter "ref_name =~ SDF*"]
set lockups      [get_cells -quiet -hierarchical -filter "ref_name =~ DLL*"]
set scan_outputs [get_pins -of_objects [concat $scan_cells $lockups] -filter "direction == output"]
set_power_activity -pins $scan_outputs -activity $scan_activity -duty $scan_duty
note activity "[llength $scan_cells] scan registers and [llength $lockups] lockup latches at $scan_activity per shift cycle"

# The case analysis does not reach the power calculation, so scan_en and
# test_mode are held at 1 here too. A lane's other inputs come from the
# top's scan registers and change as theirs do. At the top the tester holds
# every port but the scan inputs, with rst_n high.
foreach port [get_ports {scan_en test_mode}] {
  sta::set_power_input_port_activity $port 0.0 1.0
}
if {$level == "wge_lane"} {
  set moving_ports [get_ports {rst_n act_* grd_* ldr_ready cfg_* scan_in*}]
} else {
  set moving_ports [get_ports {scan_in*}]
  foreach port [get_ports {rst_n opd_* drn_ready rp_req rp_we rp_addr* rp_wdata*}] {
    sta::set_power_input_port_activity $port 0.0 [expr {[get_name $port] == "rst_n" ? 1.0 : 0.5}]
  }
}
set_power_activity -input_ports $moving_ports -activity $scan_activity -duty $scan_duty

# Macro outputs (register file read data, lane outputs, sensor code)
# change as the scan data does
set macros {}
foreach master $macro_masters {
  lappend macros {*}[get_cells -quiet -hierarchical -filter "ref_name == $master"]
}
set macro_outputs [get_pins -quiet -of_objects $macros -filter "direction == output"]
set_power_activity -pins $macro_outputs -activity $scan_activity -duty $scan_duty

# Tie cells have no input to propagate from
foreach {pattern duty} {TIEHI* 1.0 TIELO* 0.0} {
  set ties [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"]
  foreach pin [get_pins -quiet -of_objects $ties -filter "direction == output"] {
    sta::set_power_pin_activity $pin 0.0 $duty
  }
}

# A register clock pin that no clock reaches would lose its internal power
set unclocked {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
  if {[llength [get_property $pin clocks]] == 0} {
    lappend unclocked [get_full_name $pin]
  }
}
judge clock_pins [expr {[llength $unclocked] == 0}] \
  "[llength $unclocked] register clock pins without a clock [lrange $unclocked 0 4]"

# Every pin and port takes its activity from the settings above, a clock, a
# constant or propagation. A default or missing activity fails.
set origins [dict create]
set unset   0
set left    {}
set pins    {}
foreach port [get_ports *] {
  if {[get_property $port direction] in {input output}} {
    lappend pins [sta::get_port_pin $port]
  }
}
foreach inst [sta::network_leaf_instances] {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {![$pin is_pwr_gnd] && [$pin net] ne "NULL"} {
      lappend pins $pin
    }
  }
}
foreach pin $pins {
  set origin [lindex [get_property $pin activity] 2]
  dict incr origins $origin
  if {$origin ni {user propagated clock constant}} {
    incr unset
    if {[llength $left] < 5} {
      lappend left [get_full_name $pin]
    }
  }
}
note activity "pins and ports by origin: $origins"
judge activity [expr {$unset == 0}] "$unset pins or ports with a default or no activity [join $left {, }]"

# ============================================================================
# Power
# ============================================================================
# OpenSTA's groups, in mW. Hardened blocks and the sensor are macros of
# the top, and their views hold no power of their own.
with_output_to_variable json { report_power -format json -digits 6 }
set groups [dict create]
foreach group {Sequential Combinational Clock Macro Total} {
  if {![regexp "\"$group\": \\{(\[^\}\]*)\\}" $json -> body]} {
    cannot_run $title "report_power printed no $group group"
  }
  foreach kind {internal switching leakage total} {
    if {![regexp "\"$kind\": (\[-+.eE0-9\]+)" $body -> watts]} {
      cannot_run $title "report_power printed no $kind power of $group"
    }
    dict set groups $group $kind [expr {$watts * 1e3}]
  }
}

# Fixed figures per macro from the limits file, which sign-off adds to the
# Liberty power of each instance
set allowance [dict create]
set section ""
set stream [open $limits r]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*\[([^]]*)\]} $line -> section]} {
    continue
  }
  if {$section == "power.macro_mw" && [regexp {^\s*([A-Za-z0-9_]+)\s*=\s*([0-9.]+)} $line -> master mw]} {
    dict set allowance $master $mw
  }
}
close $stream
set allowance_mw 0.0
set allowance_text {}
dict for {master mw} $allowance {
  set count [llength [get_cells -quiet -hierarchical -filter "ref_name == $master"]]
  set allowance_mw [expr {$allowance_mw + $count * $mw}]
  lappend allowance_text "$count x $mw mW ($master)"
}
judge allowance [expr {[dict size $allowance] > 0}] "[file tail $limits] power.macro_mw: [join $allowance_text {, }]"

proc row {name internal switching leakage total} {
  puts [format "POWER %-8s %-18s %10s %10s %10s %10s" $::level $name $internal $switching $leakage $total]
}
proc mw {value} {
  return [format "%.3f" $value]
}
proc group_row {name group} {
  row $name {*}[lmap kind {internal switching leakage total} {mw [dict get $group $kind]}]
}

# The lanes at the top: the lane's own shift figures, eight times. Their
# views hold no power, so each lane counts once.
set lane_mw           0.0
set lane_clock_mw     0.0
set lane_allowance_mw 0.0
set lanes [get_cells -quiet -hierarchical -filter "ref_name == wge_lane"]
if {$level == "wge"} {
  set result [required_file $title [required_env $title SHIFT_LANE_RESULT]]
  set stream [open $result r]
  set text   [read $stream]
  close $stream
  if {![regexp -line {^POWER wge_lane\s+total\s+([0-9.]+)$} $text -> lane_mw]
      || ![regexp -line {^POWER wge_lane\s+clock\s+\S+\s+\S+\s+\S+\s+([0-9.]+)$} $text -> lane_clock_mw]
      || ![regexp -line {^POWER wge_lane\s+macro_allowance\s+([0-9.]+)$} $text -> lane_allowance_mw]
      || ![regexp -line {^shift_power wge_lane: \d+ passed, 0 failed$} $text]} {
    cannot_run $title "[file tail $result] holds no passing lane result"
  }
  set view_mw 0.0
  foreach lane $lanes {
    set view_mw [expr {$view_mw + [lindex [sta::instance_power $lane [sta::cmd_scene]] 3]}]
  }
  judge lanes [expr {[llength $lanes] == 8 && $view_mw == 0.0}] \
    "[llength $lanes] wge_lane instances at $lane_mw mW each from [file tail $result], [format %.3g $view_mw] W in their views"
}
set lanes_mw [expr {[llength $lanes] * $lane_mw}]

puts ""
row "part, mW" internal switching leakage total
group_row sequential    [dict get $groups Sequential]
group_row combinational [dict get $groups Combinational]
group_row clock         [dict get $groups Clock]
group_row macro_liberty [dict get $groups Macro]
group_row cells_and_views [dict get $groups Total]
row macro_allowance "" "" "" [mw $allowance_mw]
if {$level == "wge"} {
  row lanes "" "" "" [mw $lanes_mw]
}
set total_mw [expr {[dict get $groups Total total] + $allowance_mw + $lanes_mw}]
row total "" "" "" [mw $total_mw]
puts ""

set bare_mw [expr {$total_mw - $allowance_mw - [llength $lanes] * $lane_allowance_mw}]
note allowance [format "%.3f mW without the macros' fixed figures" $bare_mw]
set clock_mw [expr {[dict get $groups Clock total] + [llength $lanes] * $lane_clock_mw}]
note clock_share [format "clock tree %.3f mW of %.3f mW (%.1f%%)" $clock_mw $total_mw [expr {100.0 * $clock_mw / $total_mw}]]

finish $title
