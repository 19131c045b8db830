# Damaged layout for the output drive check: the buffer that drives rd_data[9] moved 300 um into the core
read_db $::env(DB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set net [[$block findBTerm {rd_data[9]}] getNet]
foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
    }
}
lassign [$inst getLocation] x y
$inst setLocation $x [expr {$y + 300 * $dbu}]
puts "move_output_buffer: [$inst getName] moved 300 um north"
write_db $::env(MOVED_DB_FILE)
