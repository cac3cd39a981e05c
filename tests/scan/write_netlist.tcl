# ============================================================================
# write_netlist.tcl : write a placed database as a Verilog netlist
# ============================================================================

read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)
