# Netlist of a saved database

read_db $::env(NETLIST_DATABASE)
write_verilog $::env(NETLIST_FILE)
puts "write_netlist: $::env(NETLIST_FILE) from $::env(NETLIST_DATABASE)"
