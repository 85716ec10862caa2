# ------------------------------------------------------------------------------
# write_netlist.tcl         Verilog netlist of a layout database
# ------------------------------------------------------------------------------
# LAYOUT_DB names the database and NETLIST_OUT the netlist.
read_db $::env(LAYOUT_DB)
write_verilog $::env(NETLIST_OUT)
