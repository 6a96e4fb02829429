# M8 and M9 straps
# The platform gives M8 and M9 no resistance, so the final report's drop
# analysis stops with PSM-0021. The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
