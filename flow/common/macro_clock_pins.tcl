# ============================================================================
# macro_clock_pins.tcl    Takes macro clock pins off the clock nets
# ============================================================================

# Disconnects every pin of a block (a register file or a lane) on the net of
# a clock source and returns them as {instance pin net} triples.
proc take_macro_clock_pins { } {
  set block [ord::get_db_block]
  set pins {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set source_pin [sta::sta_to_db_pin $source]
      if { $source_pin == "NULL" } {
        set net [[$block findBTerm [get_full_name $source]] getNet]
      } else {
        set net [$source_pin getNet]
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { ![[$inst getMaster] isBlock] } {
          continue
        }
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
      }
    }
  }
  return $pins
}
