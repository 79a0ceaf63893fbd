# SUPPLY LAYERS
# The platform gives M8 and M9 no resistance, which stops the drop analysis of the final report.
# These are the extraction rules' sheet values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
