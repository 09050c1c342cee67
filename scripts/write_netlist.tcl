# ============================================================================
# write_netlist.tcl : gate netlist from a placed or final database
# ============================================================================

read_db $::env(NETLIST_ODB)

write_verilog -remove_cells {} $::env(NETLIST_OUT)
