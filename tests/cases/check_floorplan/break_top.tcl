# ============================================================================
# break_top.tcl    Top database with floorplan faults, for the top's checks
# ============================================================================
# openroad -exit with BREAK_ODB (the top's placed database) and BREAK_OUT.
# Faults: a rectangular die, L1 moved right to leave a 12.5 um channel,
# L5 in R0, a cell in the sensor's halo and one in the notch, rp_req on the
# die's right edge, and the sensor's M5 obstruction removed.

read_db $::env(BREAK_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

# Rectangular die
set box   [odb::Rect]
$box init [$die xMin] [$die yMin] [$die xMax] [$die yMax]
$block setDieArea $box

# Lanes
set lane [$block findInst u_lane1]
$lane setPlacementStatus PLACED
lassign [$lane getLocation] x y
$lane setLocation [expr {[[[$block findInst u_lane0] getBBox] xMax] + round(12.5 * $dbu)}] $y
set lane [$block findInst u_lane5]
$lane setPlacementStatus PLACED
$lane setOrient R0

# Cells in the sensor's halo and in the notch
set sensor [$block findInst u_sensor]
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] == "CORE"} {
    lappend cells $inst
  }
  if {[llength $cells] == 2} {
    break
  }
}
[lindex $cells 0] setLocation [expr {[[$sensor getBBox] xMin] - 2 * $dbu}] [[$sensor getBBox] yMin]
[lindex $cells 0] setPlacementStatus PLACED
[lindex $cells 1] setLocation [expr {10 * $dbu}] [expr {10 * $dbu}]
[lindex $cells 1] setPlacementStatus PLACED

# Register port pin on the right edge
place_pin -pin_name rp_req -layer M4 -location [list [expr {[$die xMax] / double($dbu) - 0.25}] 150.0] \
  -pin_size {0.5 0.024}

# Sensor abstract without its M5 obstruction: a copy of the views' LEF is
# read as a second library and the sensor takes its master
set lef_file [open [file join [file dirname [info script]] ../../../views/wge_sensor.lef]]
set lef [read $lef_file]
close $lef_file
regsub {    LAYER M5 ;\n(      RECT[^\n]*\n)+} $lef "" lef
set open_lef [file join [file dirname $::env(BREAK_OUT)] wge_sensor_open_m5.lef]
set lef_file [open $open_lef w]
puts -nonewline $lef_file $lef
close $lef_file
read_lef -library $open_lef
$sensor swapMaster [[[ord::get_db] findLib [file rootname [file tail $open_lef]]] findMaster wge_sensor]

write_db $::env(BREAK_OUT)
