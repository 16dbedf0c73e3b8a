# ============================================================================
# wge_views.sdc    Engine constraints for writing its timing views
# ============================================================================
# As the flow's SDC, with scan and test enables free so that the views keep
# the scan arcs, but without input drivers, which write_timing_model would
# count into every arc that the core reads.

set clk_period      1066.6
set scan_ports_free 1

# The shared constraints drive every input by a buffer and have no switch
# to leave it out, so set_driving_cell is a no-op while they are read.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}

source [file join [file dirname [file normalize [info script]]] .. .. sdc wge_func.sdc]

rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
