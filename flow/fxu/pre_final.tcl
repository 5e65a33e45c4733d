# -----------------------------------------------------------------------------
# pre_final.tcl  Resistance of the M8 and M9 straps
# -----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report. The values are those of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-01
