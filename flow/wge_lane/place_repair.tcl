# ============================================================================
# place_repair.tcl    Setup repair after detailed placement
# ============================================================================
# Sourced by the flow after detailed placement (POST_DETAIL_PLACE_TCL). The
# lane's worst paths after the placement repair are deep adder logic behind
# the register-file reads, which sizing and threshold swaps shorten; hold
# waits for the clock tree. The repaired cells are legalised again.

repair_timing_helper -setup
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
