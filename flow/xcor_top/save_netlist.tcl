# Top database to netlist

read_db $::env(DB_FILE)

# Damage the design for a test of the scan shift
if {[info exists ::env(MUTATION)] && $::env(MUTATION) ne ""} {
    puts "save_netlist: applying $::env(MUTATION)"
    source $::env(MUTATION)
}

write_verilog $::env(NETLIST_FILE)
puts "save_netlist: wrote $::env(NETLIST_FILE)"
