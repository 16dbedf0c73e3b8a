# ============================================================================
# channel_widths.tcl    Widths of the channels between the top's lanes
# ============================================================================
# openroad -exit with CHECK_ODB, a database of the top (wge). Plain channels
# are held to the specification's 12 um; the register channel, the hub
# column and the spine carry top logic and are reported only.

source [file join [file dirname [info script]] check_lib.tcl]

set title         "channel_widths"
set channel_limit 12.0                                ;# the specification's, plain channels
read_db [required_file $title [required_env $title CHECK_ODB]]
set block [ord::get_db_block]

set channels [lane_channels $block]
set counts   [dict create plain 0 register 0 hub 0 spine 0]
foreach channel $channels {
  lassign $channel kind name width from to
  dict incr counts $kind
  if {$kind == "plain"} {
    judge plain [expr {$width <= $channel_limit}] \
      [format "%-16s %7.3f um (at most %.0f), x %.3f .. %.3f" $name $width $channel_limit $from $to]
  } else {
    set axis [expr {$kind == "spine" ? "y" : "x"}]
    note $kind [format "%-16s %7.3f um, %s %.3f .. %.3f" $name $width $axis $from $to]
  }
}

# The plan of record's floorplan: five plain channels, one register channel
judge layout [expr {[dict get $counts plain] == 5 && [dict get $counts register] == 1 && \
                    [dict get $counts hub] == 1}] \
  "[dict get $counts plain] plain channels, [dict get $counts register] register channel,\
   [dict get $counts hub] hub column (5, 1 and 1 expected)"

finish $title
