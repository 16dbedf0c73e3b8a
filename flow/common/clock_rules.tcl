# ============================================================================
# clock_rules.tcl    Clock routing rules on the access layers
# ============================================================================

# The tree builder's non-default rules give clock nets double width and
# spacing on every layer. On the given access layers each rule takes the
# layer's default width and spacing instead.
proc clock_rules_on_trunk { access_layers } {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  foreach rule [$block getNonDefaultRules] {
    foreach layer_name $access_layers {
      set layer      [$tech findLayer $layer_name]
      set layer_rule [$rule getLayerRule $layer]
      if { $layer_rule != "NULL" } {
        $layer_rule setWidth   [$layer getWidth]
        $layer_rule setSpacing [$layer getSpacing]
      }
    }
  }
}
