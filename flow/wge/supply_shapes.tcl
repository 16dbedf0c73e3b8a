# =============================================================================
# supply_shapes.tcl    Via arrays and boxes drawn on the supply nets
# =============================================================================
# Sourced by sensor_rail.tcl (after pdngen) and eco.tcl.

# Cut size (um) of a via generate rule's cut layer. The technology LEF gives
# V6 no WIDTH (only cut classes), so the size comes from the rule's cut
# rectangle: with the layer's width of 0 the sensor rail's V6 arrays were
# written with a cut size of 0, and the GDS then had no V6 under the rail.
proc via_cut_size {rule cut_layer} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set k 0} {$k < [$rule getViaLayerRuleCount]} {incr k} {
    set layer_rule [$rule getViaLayerRule $k]
    if {[[$layer_rule getLayer] getName] == $cut_layer && [$layer_rule hasRect]} {
      set size [expr {[[$layer_rule getRect] dx] / double($dbu)}]
      if {$size > 0} {
        return $size
      }
    }
  }
  utl::error FLW 963 "wge pdn: via rule [$rule getName] has no cut rectangle on $cut_layer"
}

# Via array over the overlap of two boxes (um), lower and upper layer named,
# with the cut pitch {x y} that the deck accepts on that pair of layers
proc add_via_array {swire lower upper box_a box_b cut_pitch} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$block getDbUnitsPerMicron]
  set x0 [expr {max([lindex $box_a 0], [lindex $box_b 0])}]
  set y0 [expr {max([lindex $box_a 1], [lindex $box_b 1])}]
  set x1 [expr {min([lindex $box_a 2], [lindex $box_b 2])}]
  set y1 [expr {min([lindex $box_a 3], [lindex $box_b 3])}]
  if {$x1 <= $x0 || $y1 <= $y0} {
    return 0
  }
  set rule   [$tech findViaGenerateRule "${upper}_${lower}"]
  set cut    [via_cut_size $rule [string map {M V} $lower]]
  set enclosure 0.011
  lassign $cut_pitch pitch_x pitch_y
  set cols   [expr {int((($x1 - $x0) - 2 * $enclosure - $cut) / $pitch_x) + 1}]
  set rows   [expr {int((($y1 - $y0) - 2 * $enclosure - $cut) / $pitch_y) + 1}]
  if {$cols < 1 || $rows < 1} {
    return 0
  }
  set name   [format "wge_sns_%s_%s_%dx%d_%d_%d" $lower $upper $cols $rows \
                [expr {round($pitch_x * $dbu)}] [expr {round($pitch_y * $dbu)}]]
  set via    [$block findVia $name]
  if {$via == "NULL"} {
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule $rule
    set params [$via getViaParams]
    $params setBottomLayer [$tech findLayer $lower]
    $params setCutLayer    [$tech findLayer [string map {M V} $lower]]
    $params setTopLayer    [$tech findLayer $upper]
    $params setXCutSize    [expr {round($cut * $dbu)}]
    $params setYCutSize    [expr {round($cut * $dbu)}]
    $params setXCutSpacing [expr {round(($pitch_x - $cut) * $dbu)}]
    $params setYCutSpacing [expr {round(($pitch_y - $cut) * $dbu)}]
    $params setXBottomEnclosure [expr {round($enclosure * $dbu)}]
    $params setYBottomEnclosure [expr {round($enclosure * $dbu)}]
    $params setXTopEnclosure    [expr {round($enclosure * $dbu)}]
    $params setYTopEnclosure    [expr {round($enclosure * $dbu)}]
    $params setNumCutRows  $rows
    $params setNumCutCols  $cols
    $via setViaParams $params
  }
  odb::dbSBox_create $swire $via \
    [expr {round(($x0 + $x1) / 2.0 * $dbu)}] [expr {round(($y0 + $y1) / 2.0 * $dbu)}] STRIPE
  return 1
}

proc add_box {swire layer box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] \
    [expr {round([lindex $box 0] * $dbu)}] [expr {round([lindex $box 1] * $dbu)}] \
    [expr {round([lindex $box 2] * $dbu)}] [expr {round([lindex $box 3] * $dbu)}] STRIPE
}
