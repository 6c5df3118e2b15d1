# ============================================================================
# write_netlist.tcl
# Verilog netlist of a flow database
# ============================================================================

read_db $::env(NETLIST_ODB)
file mkdir [file dirname $::env(NETLIST_VERILOG)]
write_verilog $::env(NETLIST_VERILOG)
