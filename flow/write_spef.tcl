# Corner SPEFs of a routed level

source [file join [file dirname [info script]] extract.tcl]
read_db $::env(DB_FILE)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
write_corner_spefs $::env(SPEF_DIR) {slow typ fast}
puts "write_spef: slow, typ and fast parasitics of [file tail $::env(DB_FILE)] in $::env(SPEF_DIR)"
