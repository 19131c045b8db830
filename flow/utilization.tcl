# Standard-cell count and utilization of a placed or routed block

read_db $::env(DB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set square [expr {double($dbu) * $dbu}]

# Sum the standard cells and the macros
# Fill and decap are left out, as in the specification's utilization. Memories and slices are macros.
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $square}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match {sg13g2_fill*} [$master getName]] && ![string match {sg13g2_decap*} [$master getName]]} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$cells == 0} {
    error "utilization.tcl: no standard cells in $::env(DB_FILE)"
}

# Sum the rows
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / $square}]
}
set core_area [expr {[[$block getCoreArea] dx] * [[$block getCoreArea] dy] / $square}]
set die [$block getDieArea]

puts [format "outline %.2f x %.2f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts [format "cells %d, standard-cell area %.0f um2" $cells $cell_area]
puts [format "utilization %.1f%% of the core less the macros (%.0f um2), %.1f%% of the rows (%.0f um2)" \
    [expr {100.0 * $cell_area / ($core_area - $macro_area)}] [expr {$core_area - $macro_area}] \
    [expr {100.0 * $cell_area / $row_area}] $row_area]

# Hold the utilization to its target
# The target can be met to about half a point, one row's worth of core at this width.
if {[info exists ::env(UTIL_TARGET)] && $::env(UTIL_TARGET) ne ""} {
    set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
    set miss [expr {abs($utilization - $::env(UTIL_TARGET))}]
    if {$miss > $::env(UTIL_TOLERANCE)} {
        puts [format "utilization: FAILED, %.1f%% is %.1f points from the target of %s%%" $utilization $miss \
            $::env(UTIL_TARGET)]
        exit 1
    }
    puts [format "utilization: PASSED, %.1f%% within %s points of the target of %s%%" $utilization \
        $::env(UTIL_TOLERANCE) $::env(UTIL_TARGET)]
}
