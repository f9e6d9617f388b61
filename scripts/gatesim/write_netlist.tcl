# ============================================================================
# write_netlist.tcl : Verilog netlist of a physical database
# ============================================================================

read_db $::env(GATESIM_ODB)
write_verilog $::env(GATESIM_NETLIST)
