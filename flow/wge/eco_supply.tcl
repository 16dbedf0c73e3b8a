# =============================================================================
# eco_supply.tcl    Sensor rail vias for the top's ECO
# =============================================================================
# Sourced by flow/common/eco.tcl (ECO_SUPPLY_TCL).

# -----------------------------------------------------------------------------
# Sensor rail vias
# -----------------------------------------------------------------------------
# A database whose sensor rail was drawn while the V6 cut size was read as 0
# (supply_shapes.tcl) has V6 arrays without cuts: they are drawn again over
# the overlap of the rail's M6 pads and M7 straps. Other databases have none.
source $::env(WGE_FLOW)/supply_shapes.tcl
set dbu [$block getDbUnitsPerMicron]
set rail_arrays 0
foreach name {VDD_SNS VSS_SNS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    set m6_boxes {}
    set m7_boxes {}
    set broken {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via != "NULL" && [$via hasParams] && [[$via getViaParams] getXCutSize] == 0} {
          lappend broken $box
        }
        continue
      }
      set corners [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      switch [[$box getTechLayer] getName] {
        M6 { lappend m6_boxes $corners }
        M7 { lappend m7_boxes $corners }
      }
    }
    if {[llength $broken] == 0} {
      continue
    }
    foreach box $broken {
      odb::dbSBox_destroy $box
    }
    foreach pad $m6_boxes {
      foreach strap $m7_boxes {
        incr rail_arrays [add_via_array $swire M6 M7 $pad $strap {0.34 0.08}]
      }
    }
  }
}
utl::info FLW 992 "eco: $rail_arrays sensor-rail V6 arrays drawn again"
