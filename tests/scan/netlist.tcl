# ============================================================================
# netlist.tcl : Verilog netlist of a placed database
# ============================================================================

read_db $::env(SCAN_DB)

# Tap and filler cells stay in, as empty modules on the simulation side
write_verilog $::env(SCAN_NETLIST)
