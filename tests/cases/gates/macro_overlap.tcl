# Slide a memory onto its neighbour

# Move the bank 0 I macro 50 um into the bank 0 Q macro below it
set block [ord::get_db_block]
set macro [$block findInst {g_bank\[0\].u_bank.u_memory_i.u_macro}]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation $x [expr {$y - 50 * [$block getDbUnitsPerMicron]}]
$macro setPlacementStatus LOCKED
puts "macro_overlap: moved [$macro getName] 50 um south"
