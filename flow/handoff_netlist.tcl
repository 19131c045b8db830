# Hand-off netlist

read_db $::env(DB_FILE)

# Leave out the fill cells
# The antenna diodes stay, because the parasitics name their pins.
set spacers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_SPACER"} {
            lappend spacers [$master getName]
        }
    }
}
write_verilog -remove_cells $spacers $::env(NETLIST_FILE)
puts "handoff_netlist: wrote $::env(NETLIST_FILE) without [llength $spacers] fill cell types"
