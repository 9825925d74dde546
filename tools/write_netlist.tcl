# ============================================================================
# write_netlist.tcl : a stage's database as a Verilog netlist
# ============================================================================
read_db $::env(CHECKS_DB)
write_verilog $::env(CHECKS_NETLIST)
