# Top cell count and utilization

read_db $::env(DB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set square [expr {double($dbu) * $dbu}]

# Sum the standard cells and the slices
# Fill and decap are left out, as in the specification's utilization.
set cells 0
set cell_area 0.0
set slice_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $square}]
    if {[$master isBlock]} {
        set slice_area [expr {$slice_area + $area}]
    } elseif {![string match {sg13g2_fill*} [$master getName]] && ![string match {sg13g2_decap*} [$master getName]]} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}

# Sum the rows
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / $square}]
}
set core_area [expr {[[$block getCoreArea] dx] * [[$block getCoreArea] dy] / $square}]

puts [format "cells %d, standard-cell area %.0f um2" $cells $cell_area]
puts [format "utilization %.1f%% of the core less the slices (%.0f um2), %.1f%% of the rows (%.0f um2)" \
    [expr {100.0 * $cell_area / ($core_area - $slice_area)}] [expr {$core_area - $slice_area}] \
    [expr {100.0 * $cell_area / $row_area}] $row_area]
