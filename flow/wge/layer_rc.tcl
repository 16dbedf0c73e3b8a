# =============================================================================
# layer_rc.tcl    Layer resistance of the top, with the M8/M9 supply mesh
# =============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021). They carry only the supply mesh; values per um of a
# minimum-width wire, in the platform's units, from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
