# Slice floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the memories
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_1024x32_c2_bm_bist"} {
        lappend memories $inst
    }
}
if {[llength $memories] != 4} {
    error "floorplan.tcl: expected four memories, found [llength $memories]"
}

# Order them north to south
# Instance names carry the bank and the I or Q part, so a dictionary sort gives bank 0 I, bank 0 Q,
# bank 1 I, bank 1 Q.
set by_name {}
foreach inst $memories {
    dict set by_name [$inst getName] $inst
}
set memories [lmap name [lsort -dictionary [dict keys $by_name]] {dict get $by_name $name}]
puts "floorplan: memories north to south: [lmap inst $memories {$inst getName}]"

# Measure core, rows and macro
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row_height 3.78
set master [[lindex $memories 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# Derive the band heights
# From north to south: bank 0 I, band 0, bank 0 Q, bank 1 I, band 1, bank 1 Q. The two middle macros
# face away from each other and stand two rows apart. Each band takes half of what the macros leave.
set middle_gap [expr {2 * $row_height}]
set core_height [expr {$core_top - $core_bottom}]
set band_rows [expr {int(floor(($core_height - 4 * $macro_height - $middle_gap) / 2.0 / $row_height))}]
set band_height [expr {$band_rows * $row_height}]
puts [format "floorplan: macro %.2f x %.2f um, bands of %d rows (%.2f um)" $macro_width $macro_height $band_rows $band_height]

# Snap a height above the core bottom to the manufacturing grid
proc on_grid {value} {
    return [expr {round($value * 200.0) / 200.0}]
}

# Place the column along the west edge
# R0 puts the pins on the south edge and MX on the north edge, so every macro faces its band.
set bank1_q_bottom $core_bottom
set bank1_i_bottom [expr {$bank1_q_bottom + $macro_height + $band_height}]
set bank0_q_bottom [expr {$bank1_i_bottom + $macro_height + $middle_gap}]
set bank0_i_bottom [expr {$bank0_q_bottom + $macro_height + $band_height}]
set places [list \
    [list [lindex $memories 0] $bank0_i_bottom R0] \
    [list [lindex $memories 1] $bank0_q_bottom MX] \
    [list [lindex $memories 2] $bank1_i_bottom R0] \
    [list [lindex $memories 3] $bank1_q_bottom MX]]
foreach place $places {
    lassign $place inst bottom orient
    place_macro -macro_name [$inst getName] -location [list [on_grid $core_left] [on_grid $bottom]] \
        -orientation $orient -exact
    puts [format "floorplan: %s at (%.2f, %.2f) %s" [$inst getName] $core_left $bottom $orient]
}
if {[on_grid [expr {$bank0_i_bottom + $macro_height}]] > $core_top} {
    error "floorplan.tcl: the column does not fit the core"
}
