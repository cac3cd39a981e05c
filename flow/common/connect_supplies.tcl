# ============================================================================
# connect_supplies.tcl : join new cells to the supply nets
# ============================================================================

# Buffers from placement and repair arrive without supply connections; the
# grid's rules are kept in the database, so applying them again joins them.
global_connect
