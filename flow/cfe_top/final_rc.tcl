# ============================================================================
# final_rc.tcl : resistance of the top straps for the final report
# ============================================================================

# The platform gives M8 and M9 no resistance, and the final report's drop
# analysis stops without it (PSM-0021). The values are the kit's extraction
# rules for these layers, in kohm per um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
