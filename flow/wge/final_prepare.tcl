# =============================================================================
# final_prepare.tcl    Keep the outline's own obstructions in the final DEF
# =============================================================================
# Sourced ahead of the stock final report (PRE_FINAL_REPORT_TCL). The stock
# report deletes every routing obstruction before it writes the DEF, but
# OpenROAD marks the notch of the L outline with obstructions of its own,
# which cannot be deleted (ODB-1111). Those are skipped; the rest go as usual.
if { [info commands ::odb::wge_obstruction_destroy] == "" } {
  rename ::odb::dbObstruction_destroy ::odb::wge_obstruction_destroy
  proc ::odb::dbObstruction_destroy { obstruction } {
    if { [$obstruction isSystemReserved] } {
      return
    }
    ::odb::wge_obstruction_destroy $obstruction
  }
}
