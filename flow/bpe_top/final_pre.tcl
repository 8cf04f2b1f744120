# ============================================================================
# final_pre.tcl : M8 and M9 resistance for the drop analysis
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report. The resistance follows the extraction rules, and the
# capacitance is M7's, since only supply straps use these layers.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
