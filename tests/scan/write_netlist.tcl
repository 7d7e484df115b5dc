# Netlist of a layout with its scan ports, for simulation
read_db $::env(NETLIST_ODB)
write_verilog $::env(NETLIST_OUT)
