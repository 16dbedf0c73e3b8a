# ============================================================================
# break_lane.tcl    Lane database with floorplan faults, for check_floorplan
# ============================================================================
# openroad -exit with BREAK_ODB (the lane's placed database) and BREAK_OUT.
# Four faults: one pin moved to the north edge, the left-column bank turned
# so that its pins face the core's edge, the SI of one scan register left
# open, and two more accumulator banks, which take the core over 52%.

read_db $::env(BREAK_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]

# Pin on the north edge
set bterm [$block findBTerm lane_busy]
set box   [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set layer [[$box getTechLayer] getName]
set x     [expr {([$box xMin] + [$box xMax]) / 2 / 1000.0}]
place_pin -pin_name lane_busy -layer $layer -location [list $x [expr {[$die yMax] / 1000.0 - 0.12}]] \
  -pin_size {0.024 0.24} -force_to_die_boundary

# Bank 0 in R0 in the left column: its pins on the core's left edge
set bank [$block findInst {u_crossbar.g_bank\[0\].u_bank.u_ram}]
$bank setPlacementStatus PLACED
$bank setOrient R0

# Open scan input
set register [lindex [lsearch -all -inline -regexp [lmap inst [$block getInsts] {
  expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : ""}}] .] 100]
[$register findITerm SI] disconnect

# Two more banks
set master [[ord::get_db] findMaster fakeregfile_128x64]
foreach name {extra_bank_0 extra_bank_1} {
  odb::dbInst_create $block $master $name
}

write_db $::env(BREAK_OUT)
