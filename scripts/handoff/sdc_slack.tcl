# ============================================================================
# sdc_slack.tcl    Slack of one hand-off SDC on the hand-off views
# ============================================================================
# sta -exit, one level, mode and corner a session, with the environment:
#   SLACK_LEVEL    wge or wge_lane
#   SLACK_CORNER   slow (SS), typical (TT) or fast (FF)
#   SLACK_DIR      the hand-off folder of the level (netlist, SPEF, SDC)
#   SLACK_SDC      the SDC to read, alone
#   SLACK_LIBS     Liberty views of the level's macros at this corner
#   KIT_LIBERTY_DIR  folder for the kit's sequential views (kit_liberty.tcl)
# Prints FIGURE lines in ps; check_sdc.py compares them with sign-off.

source [file join [file dirname [info script]] .. check_lib.tcl]
source [file join [file dirname [info script]] kit_liberty.tcl]

set title  "sdc_slack"
set level  [required_env $title SLACK_LEVEL]
set corner [required_env $title SLACK_CORNER]
set folder [required_env $title SLACK_DIR]
set sdc    [required_file $title [required_env $title SLACK_SDC]]
set title  "sdc_slack $level/$corner [file tail $sdc]"

read_kit_liberty $title $corner
if {[info exists ::env(SLACK_LIBS)]} {
  foreach library $::env(SLACK_LIBS) {
    read_liberty [required_file $title $library]
  }
}

read_verilog [required_file $title [file join $folder $level.v]]
link_design $level

# The parasitics come after the constraints, so that the port loads of the
# SDC reach the reduced models of the port nets
read_sdc $sdc
set spef [required_file $title [file join $folder ${level}_$corner.spef]]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Checks that OpenSTA leaves off by default
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

foreach {check side} {setup max hold min} {
  puts [format "FIGURE %s_wns_ps %.3f" $check [worst_slack -$side]]
  puts [format "FIGURE %s_tns_ps %.3f" $check [total_negative_slack -$side]]
  puts [format "FIGURE %s_failing %d" $check [sta::endpoint_violation_count $side]]
}
finish $title
