# WIRE MODELS
# Clock wires are estimated on M5 (19 ohm/um) rather than the platform's mean of 51 ohm/um.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the drop analysis (PSM-0021), so they
# take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
