# Top floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the slices
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "xcor_slice"} {
        lappend slices $inst
    }
}
if {[llength $slices] != 4} {
    error "floorplan.tcl: expected four slices, found [llength $slices]"
}

# Order them west to east
# Slice c owns pairs 4c to 4c+3, and the instance names carry c, so a dictionary sort gives the row.
set by_name {}
foreach inst $slices {
    dict set by_name [$inst getName] $inst
}
set slices [lmap name [lsort -dictionary [dict keys $by_name]] {dict get $by_name $name}]
puts "floorplan: slices west to east: [lmap inst $slices {$inst getName}]"

# Measure the slice and its strap pitch
set master [[lindex $slices 0] getMaster]
set slice_width [expr {[$master getWidth] / double($dbu)}]
set slice_height [expr {[$master getHeight] / double($dbu)}]
set strap_xs {}
foreach mpin [[$master findMTerm VDD] getMPins] {
    foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box yMax] - [$box yMin] > [$box xMax] - [$box xMin]} {
            lappend strap_xs [$box xMin]
        }
    }
}
set strap_xs [lsort -integer -unique $strap_xs]
if {[llength $strap_xs] < 2} {
    error "floorplan.tcl: xcor_slice has fewer than two TopMetal1 VDD straps"
}
set strap_pitch [expr {([lindex $strap_xs 1] - [lindex $strap_xs 0]) / double($dbu)}]

# Derive the channel
# Every slice must stand a whole number of strap pitches from the first, so that the top's straps lie on
# the pins of all four. The channel is what the pitch leaves beside the slice, at most the planned width.
set channel_limit $::env(TOP_CHANNEL_WIDTH)
set slice_step [expr {floor(($slice_width + $channel_limit) / $strap_pitch) * $strap_pitch}]
set channel [expr {$slice_step - $slice_width}]
if {$channel < 10.0} {
    error "floorplan.tcl: a channel of $channel um is too narrow to route"
}
puts [format "floorplan: slice %.2f x %.2f um, strap pitch %.1f um, channel %.2f um" \
    $slice_width $slice_height $strap_pitch $channel]

# Place the row
# Every slice stays R0, so that its broadcast pins face the north strip and its readout pins the south strip.
set row_left $::env(TOP_WEST_WIDTH)
set row_bottom $::env(TOP_STRIP_HEIGHT)
set die [$block getDieArea]
set row_right [expr {$row_left + 3 * $slice_step + $slice_width}]
if {$row_right > [$die xMax] / double($dbu) - 50.0} {
    error "floorplan.tcl: the row of slices leaves no east region"
}
set index 0
foreach inst $slices {
    set x [expr {$row_left + $index * $slice_step}]
    place_macro -macro_name [$inst getName] -location [list $x $row_bottom] -orientation R0 -exact
    puts [format "floorplan: %s at (%.2f, %.2f) R0" [$inst getName] $x $row_bottom]
    incr index
}

# Keep global placement out of the strips
# Left open, the strips fill with beamformer and register logic that the broadcast pulls east, and their
# tracks are then lost to the buses. Soft blockages keep that logic in the west and east regions and
# still let repair put repeaters and the bus registers' buffers in the strips.
set strip_left [expr {$row_left - $channel / 2.0}]
set strip_right [expr {$row_right + $channel / 2.0}]
set row_top [expr {$row_bottom + $slice_height}]
set core [$block getCoreArea]
proc soft_blockage {block dbu left bottom right top} {
    set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
    $blockage setSoft
}
soft_blockage $block $dbu $strip_left [expr {[$core yMin] / double($dbu)}] $strip_right $row_bottom

# Leave a pocket above each slice's beam pins
# The beam register's copy for each slice stands there, beside the pins it drives, and flops can't be
# legalized inside a soft blockage.
set pin_left 1e9
set pin_right -1e9
foreach mterm [$master getMTerms] {
    if {![string match {beam_data*} [$mterm getName]]} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set pin_left [expr {min($pin_left, [$box xMin] / double($dbu))}]
            set pin_right [expr {max($pin_right, [$box xMax] / double($dbu))}]
        }
    }
}
if {$pin_left > $pin_right} {
    error "floorplan.tcl: xcor_slice has no beam_data pins"
}
set pocket_height 50.0
set pocket_top [expr {$row_top + $pocket_height}]
set left $strip_left
foreach inst $slices {
    set x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
    soft_blockage $block $dbu $left $row_top [expr {$x + $pin_left - 10.0}] $pocket_top
    set left [expr {$x + $pin_right + 10.0}]
}
soft_blockage $block $dbu $left $row_top $strip_right $pocket_top
soft_blockage $block $dbu $strip_left $pocket_top $strip_right [expr {[$core yMax] / double($dbu)}]
puts [format "floorplan: pockets of %.0f um above the beam pins, x = %.2f to %.2f um in each slice" \
    $pocket_height [expr {$pin_left - 10.0}] [expr {$pin_right + 10.0}]]
puts [format "floorplan: strips kept for wires from %.2f to %.2f um" $strip_left $strip_right]

# Fix the clock root below the clk_core pin
# The root mux and the clk_smp gate stand at the middle of the north edge, so that the tree reaches both
# ends of the row and all four slices with similar delay, and the gated branch leaves from the same
# point as the rest.
set root_cells {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match sg13g2_mux2* $master_name]} {
        set input_net [[$inst findITerm A0] getNet]
        if {$input_net ne "NULL" && "clk_core" in [lmap bterm [$input_net getBTerms] {$bterm getName}]} {
            lappend root_cells $inst
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]] && [string match *u_smp_gate* [$inst getName]]} {
        lappend root_cells $inst
    }
}
if {[llength $root_cells] != 2} {
    error "floorplan.tcl: expected the root mux and the clk_smp gate, found [llength $root_cells] cells"
}
set rows_by_height [lsort -decreasing -command {apply {{a b} {
    expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set index 0
foreach inst $root_cells {
    set row [lindex $rows_by_height [expr {2 + 2 * $index}]]
    set site_width [[$row getSite] getWidth]
    set row_left [[$row getBBox] xMin]
    set x [expr {$row_left + (($middle - $row_left) / $site_width) * $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: clock root %s at (%.2f, %.2f)" [$inst getName] [expr {$x / double($dbu)}] \
        [expr {[[$row getBBox] yMin] / double($dbu)}]]
    incr index
}
