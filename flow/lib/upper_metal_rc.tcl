# ============================================================================
# upper_metal_rc.tcl  Resistance of M8 and M9 for the drop analysis
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the flow's own drop
# analysis (PSM-0021). The values are the extraction rules' sheet figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
