# Flat netlist of a database, for the netlist comparison

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST)
