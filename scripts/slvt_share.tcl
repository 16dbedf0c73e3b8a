# ============================================================================
# slvt_share.tcl    Share of SLVT cells in each level and the engine
# ============================================================================
# openroad -exit with CHECK_DESIGNS, a list of databases (.odb) or netlists
# (.v), each optionally followed by *COUNT for the copies in the engine
# (build/wge_lane/placed.odb*8). Logic cells are the kit's standard cells
# less taps, fillers and decaps; macros are left out.

source [file join [file dirname [info script]] check_lib.tcl]

set title       "slvt_share"
set slvt_limit  35.0                                  ;# the specification's, % of cells
set vt_names    {L LVT R RVT SL SLVT}
set physical    {^(TAPCELL|FILLER|DECAP)}
set designs     [required_env $title CHECK_DESIGNS]

# Master name of every instance
proc masters_of {path} {
  if {[file extension $path] == ".odb"} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set names [lmap inst [[[$db getChip] getBlock] getInsts] {[$inst getMaster] getName}]
    odb::dbDatabase_destroy $db
    return $names
  }
  set names {}
  set netlist [open $path]
  while {[gets $netlist line] >= 0} {
    # An instance starts with its master and name and an opening parenthesis
    if {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\(} $line -> master] &&
        $master ni {module input output inout wire assign}} {
      lappend names $master
    }
  }
  close $netlist
  return $names
}

set total [dict create L 0 R 0 SL 0]
foreach entry $designs {
  lassign [split $entry *] path copies
  set copies [expr {$copies == "" ? 1 : $copies}]
  required_file $title $path
  set counts [dict create L 0 R 0 SL 0]
  set left_out 0
  foreach master [masters_of $path] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt] && ![regexp $physical $master]} {
      dict incr counts $vt
    } else {
      incr left_out
    }
  }
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  if {$cells == 0} {
    cannot_run $title "no standard cells found in $path"
  }
  set line {}
  dict for {vt count} $counts {
    lappend line [format "%s %d (%.1f%%)" [dict get $vt_names $vt] $count [expr {100.0 * $count / $cells}]]
    dict incr total $vt [expr {$count * $copies}]
  }
  set share [expr {100.0 * [dict get $counts SL] / $cells}]
  note cells "[file tail $path] x$copies: $cells logic cells: [join $line {, }];\
    $left_out taps, fillers, decaps and macros left out"
  judge slvt [expr {$share <= $slvt_limit}] [format "%s %.1f%% SLVT (at most %.0f%%)" $path $share $slvt_limit]
}

if {[llength $designs] > 1} {
  set cells [tcl::mathop::+ {*}[dict values $total]]
  set share [expr {100.0 * [dict get $total SL] / $cells}]
  judge slvt_engine [expr {$share <= $slvt_limit}] \
    [format "engine: %d logic cells, %.1f%% SLVT (at most %.0f%%)" $cells $share $slvt_limit]
}

finish $title
