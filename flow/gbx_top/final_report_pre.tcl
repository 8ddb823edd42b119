# The platform gives M8 and M9 no resistance, and the top's grid has straps
# there, so the final report's drop analysis stopped (PSM-0021, run top-4).
# The layers take the extraction rules' sheet figures; sign-off judges IR
# drop with its own.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
