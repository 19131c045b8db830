# Database to netlist

read_db $::env(DB_FILE)
write_verilog $::env(NETLIST_FILE)
puts "write_netlist: wrote $::env(NETLIST_FILE)"
