# ============================================================================
# cts_setup.tcl : clock wire estimate ahead of the tree
# ============================================================================

# Clock nets are routed from M4 up, mostly on M5, so the tree is built against
# M5's resistance (19 ohm per mm) instead of the platform's 51.
set_wire_rc -clock -layer M5
