# Flow gate on a damaged database

read_db $::env(DB_FILE)

# Damage the design
if {$::env(MUTATION) ne ""} {
    puts "gate_check: applying $::env(MUTATION)"
    source $::env(MUTATION)
}

# Run the flow's own check
source $::env(CHECK)
puts "gate_check: passed"
