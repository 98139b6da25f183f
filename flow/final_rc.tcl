# ============================================================================
# final_rc.tcl                   supply layer and cut resistance
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the grid
# analysis of the final report. Values from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

source [file dirname [info script]]/extract_rc.tcl
