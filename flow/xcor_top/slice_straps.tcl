# Straps over the slices

# Run the top's straps across the slices
# The grid builder stops every strap short of a slice's edge. Each slice's TopMetal1 supply pins lie on the
# same lines, so each strap is drawn on over the slice, from the south edge of the die to the north edge,
# and is made a supply pin of the top like the rest.
set block [ord::get_db_block]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer TopMetal1]
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "xcor_slice"} {
        continue
    }
    if {[$inst getOrient] ne "R0"} {
        error "slice_straps.tcl: [$inst getName] is not R0"
    }
    set slice_left [[$inst getBBox] xMin]
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        set wire [lindex [$net getSWires] 0]
        set bterm [$block findBTerm $name]
        foreach mpin [[[$inst getMaster] findMTerm $name] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "TopMetal1" || [$box dy] <= [$box dx]} {
                    continue
                }
                set left [expr {$slice_left + [$box xMin]}]
                set right [expr {$slice_left + [$box xMax]}]
                odb::dbSBox_create $wire $layer $left [$die yMin] $right [$die yMax] STRIPE
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $layer $left [$die yMin] $right [$die yMax]
                $pin setPlacementStatus FIRM
                incr count
            }
        }
    }
}
puts "slice_straps: $count TopMetal1 straps run across the slices"
