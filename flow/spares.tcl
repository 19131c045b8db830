# Spare cell groups

# Cells of one group, by kind and count
# The kind is the kit's cell name without its prefix, and names the instance (spare_07_nand2_1_a).
set ::spare_kinds {
    inv_1 2
    nand2_1 2
    nor2_1 2
    a21oi_1 1
    xor2_1 1
    mux2_1 1
    buf_2 1
    dfrbp_1 1
}
set ::spare_tie_fanout 8

# Free row intervals of a rectangle
# Rows are clipped to the rectangle, and every placement blockage, soft ones too unless soft is 0, is cut
# out of them, so that a group never lands in a strip kept for wires. Each interval is {row left right} in
# database units.
proc spare_free_intervals {block left bottom right top {soft 1}} {
    set blockages {}
    foreach blockage [$block getBlockages] {
        if {$soft || ![$blockage isSoft]} {
            lappend blockages [$blockage getBBox]
        }
    }
    set intervals {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $bottom || [$box yMax] > $top} {
            continue
        }
        set pieces [list [list [expr {max([$box xMin], $left)}] [expr {min([$box xMax], $right)}]]]
        foreach cut $blockages {
            if {[$cut yMin] >= [$box yMax] || [$cut yMax] <= [$box yMin]} {
                continue
            }
            set kept {}
            foreach piece $pieces {
                lassign $piece from to
                if {[$cut xMin] > $from} {
                    lappend kept [list $from [expr {min($to, [$cut xMin])}]]
                }
                if {[$cut xMax] < $to} {
                    lappend kept [list [expr {max($from, [$cut xMax])}] $to]
                }
            }
            set pieces $kept
        }
        foreach piece $pieces {
            lassign $piece from to
            if {$to > $from} {
                lappend intervals [list $row $from $to]
            }
        }
    }
    return $intervals
}

# Standard-cell regions around the macros
# The macros' bounding box leaves a region on each side of it, and each gap between two neighbouring
# macros is a band (one above the other) or a channel (side by side). Regions are split where blockages
# leave separate pockets, and a pocket or region in which no row interval takes a whole group is dropped.
# Each region is {name left bottom right top intervals outer_bottom outer_top}, where the outer limits are
# those of the side or gap that holds the pocket.
proc spare_regions {block group_width} {
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }
    if {[llength $macros] == 0} {
        error "spares: no macros to find the regions by"
    }
    set left [tcl::mathfunc::min {*}[lmap box $macros {$box xMin}]]
    set bottom [tcl::mathfunc::min {*}[lmap box $macros {$box yMin}]]
    set right [tcl::mathfunc::max {*}[lmap box $macros {$box xMax}]]
    set top [tcl::mathfunc::max {*}[lmap box $macros {$box yMax}]]

    # List the sides, the bands and the channels
    set candidates [list \
        [list west [$core xMin] [$core yMin] $left [$core yMax]] \
        [list north $left $top $right [$core yMax]]]
    set by_height [lsort -integer -decreasing -index 1 [lmap box $macros {list $box [$box yMin]}]]
    foreach upper [lrange $by_height 0 end-1] lower [lrange $by_height 1 end] {
        set upper [lindex $upper 0]
        set lower [lindex $lower 0]
        if {[$lower yMax] < [$upper yMin] && [$lower xMin] < [$upper xMax] && [$upper xMin] < [$lower xMax]} {
            lappend candidates [list band $left [$lower yMax] $right [$upper yMin]]
        }
    }
    set by_place [lsort -integer -index 1 [lmap box $macros {list $box [$box xMin]}]]
    foreach west [lrange $by_place 0 end-1] east [lrange $by_place 1 end] {
        set west [lindex $west 0]
        set east [lindex $east 0]
        if {[$west xMax] < [$east xMin] && [$west yMin] < [$east yMax] && [$east yMin] < [$west yMax]} {
            lappend candidates [list channel [$west xMax] $bottom [$east xMin] $top]
        }
    }
    lappend candidates [list south $left [$core yMin] $right $bottom] \
        [list east $right [$core yMin] [$core xMax] [$core yMax]]

    # Split each into pockets by the x extent of its free intervals
    set regions {}
    set counts [dict create]
    foreach candidate $candidates {
        lassign $candidate kind x0 y0 x1 y1
        if {$x1 <= $x0 || $y1 <= $y0} {
            continue
        }
        set intervals [lsort -integer -index 1 [spare_free_intervals $block $x0 $y0 $x1 $y1]]
        set pockets {}
        foreach interval $intervals {
            lassign $interval row from to
            if {[llength $pockets] > 0 && $from < [lindex $pockets end 1]} {
                lset pockets end 1 [expr {max([lindex $pockets end 1], $to)}]
                lset pockets end 2 [concat [lindex $pockets end 2] [list $interval]]
            } else {
                lappend pockets [list $from $to [list $interval]]
            }
        }
        foreach pocket $pockets {
            lassign $pocket from to members
            set fits [llength [lmap member $members {
                expr {[lindex $member 2] - [lindex $member 1] >= $group_width ? 1 : [continue]}}]]
            if {$fits == 0} {
                continue
            }
            set low [tcl::mathfunc::min {*}[lmap member $members {[[lindex $member 0] getBBox] yMin}]]
            set high [tcl::mathfunc::max {*}[lmap member $members {[[lindex $member 0] getBBox] yMax}]]
            set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
            dict set counts $kind [expr {$index + 1}]
            lappend regions [list "${kind}_$index" $from $low $to $high $members $y0 $y1]
        }
    }

    # Name a side that has a single pocket by the side alone
    set named {}
    foreach region $regions {
        set name [lindex $region 0]
        set kind [regsub {_[0-9]+$} $name {}]
        if {$kind in {west north south east} && [dict get $counts $kind] == 1} {
            lset region 0 $kind
        }
        lappend named $region
    }
    return $named
}

# Area of a region's free rows
proc spare_region_area {region} {
    set area 0.0
    foreach interval [lindex $region 5] {
        lassign $interval row from to
        set area [expr {$area + double($to - $from) * [[$row getBBox] dy]}]
    }
    return $area
}

# Share the groups among the regions
# Every region gets one group, and the rest go by free row area, largest remainder first.
proc spare_shares {regions count} {
    if {$count < [llength $regions]} {
        error "spares: $count groups for [llength $regions] regions"
    }
    set areas [lmap region $regions {spare_region_area $region}]
    set total [expr [join $areas +]]
    set rest [expr {$count - [llength $regions]}]
    set shares {}
    set remainders {}
    foreach area $areas {
        set exact [expr {$rest * $area / $total}]
        lappend shares [expr {1 + int(floor($exact))}]
        lappend remainders [expr {$exact - floor($exact)}]
    }
    set left [expr {$count - [tcl::mathfunc::int [expr [join $shares +]]]}]
    set order [lsort -real -decreasing -indices $remainders]
    foreach index [lrange $order 0 [expr {$left - 1}]] {
        lset shares $index [expr {[lindex $shares $index] + 1}]
    }
    return $shares
}

# Grid points of a region
# The grid has about as many columns per row as the region is wide per height, and the last row shares
# its points evenly.
proc spare_grid {region count} {
    lassign $region name left bottom right top
    set width [expr {double($right - $left)}]
    set height [expr {double($top - $bottom)}]
    set columns [expr {max(1, min($count, round(sqrt($count * $width / $height))))}]
    set lines [expr {int(ceil(double($count) / $columns))}]
    set points {}
    for {set line 0} {$line < $lines} {incr line} {
        set here [expr {min($columns, $count - $line * $columns)}]
        set y [expr {$top - ($line + 0.5) * $height / $lines}]
        for {set column 0} {$column < $here} {incr column} {
            lappend points [list [expr {$left + ($column + 0.5) * $width / $here}] $y]
        }
    }
    return $points
}

# Legal spot nearest a grid point
# The group stands in one row, centred on the point where the interval allows, on the site grid.
proc spare_spot {region x y group_width} {
    set best {}
    set best_distance 1e18
    foreach interval [lindex $region 5] {
        lassign $interval row from to
        if {$to - $from < $group_width} {
            continue
        }
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set left [expr {min(max($x - $group_width / 2.0, $from), $to - $group_width)}]
        set left [expr {[$box xMin] + int(ceil(($left - [$box xMin]) / double($site))) * $site}]
        if {$left + $group_width > $to} {
            set left [expr {$left - $site}]
        }
        if {$left < $from} {
            continue
        }
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y) + abs($left + $group_width / 2.0 - $x)}]
        if {$distance < $best_distance} {
            set best [list $row $left]
            set best_distance $distance
        }
    }
    return $best
}

# Share of a region's free rows that placed cells take
proc spare_region_fill {block region} {
    lassign $region name left bottom right top
    set taken 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
            set taken [expr {$taken + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    return [expr {$taken / max(1.0, [spare_region_area $region])}]
}

# Free spot nearest a grid point, beside a full region
# The rows of the side or gap that holds the region, outside the region's own rows and within its width,
# blocked rows included, are searched for a gap between placed cells that takes the whole group.
proc spare_free_spot {block region x y group_width} {
    lassign $region name left bottom right top intervals outer_bottom outer_top
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $outer_bottom && [$box yMin] < $outer_top} {
            lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set best {}
    set best_distance 1e18
    foreach interval [spare_free_intervals $block $left $outer_bottom $right $outer_top 0] {
        lassign $interval row from to
        set box [$row getBBox]
        if {[$box yMax] > $bottom && [$box yMin] < $top} {
            continue
        }
        set site [[$row getSite] getWidth]
        set taken {}
        foreach cell $cells {
            lassign $cell cell_left cell_bottom cell_right cell_top
            if {$cell_top > [$box yMin] && $cell_bottom < [$box yMax]} {
                lappend taken [list $cell_left $cell_right]
            }
        }
        set gap_from $from
        foreach cell [concat [lsort -integer -index 0 $taken] [list [list $to $to]]] {
            lassign $cell cell_left cell_right
            set gap_to [expr {min($cell_left, $to)}]
            set spot [expr {max($x - $group_width / 2.0, $gap_from)}]
            set spot [expr {[$box xMin] + int(ceil(($spot - [$box xMin]) / double($site))) * $site}]
            set spot [expr {min($spot, [$box xMin] + (($gap_to - $group_width - [$box xMin]) / $site) * $site)}]
            if {$spot >= $gap_from && $spot + $group_width <= $gap_to} {
                set distance [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y) + abs($spot + $group_width / 2.0 - $x)}]
                if {$distance < $best_distance} {
                    set best [list $row $spot]
                    set best_distance $distance
                }
            }
            set gap_from [expr {max($gap_from, $cell_right)}]
        }
    }
    return $best
}

# Build one group at a spot
# Inputs are tied low, eight to a tie cell at most. The flop's clock stays low, so that it joins no
# clock tree, and its reset is held, so that its state is 0 from the start and a four-state simulation
# sees no unknown on it. Outputs are left open.
proc spare_group {block group row left} {
    set db [ord::get_db]
    set orient [$row getOrient]
    set y [[$row getBBox] yMin]
    set x $left
    set tie ""
    set tie_loads $::spare_tie_fanout
    set letters {a b c d e f}
    set ties 0
    set cells {}
    set tie_nets {}
    foreach {kind count} $::spare_kinds {
        set master [$db findMaster "sg13g2_$kind"]
        for {set copy 0} {$copy < $count} {incr copy} {
            set name [format "spare_%02d_%s" $group $kind]
            if {$count > 1} {
                append name "_[lindex $letters $copy]"
            }
            set inst [odb::dbInst_create $block $master $name]
            set inputs {}
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
                    lappend inputs [$inst findITerm [$mterm getName]]
                }
            }

            # Open a new tie cell ahead of the cell once the last one is full
            foreach iterm $inputs {
                if {$tie_loads == $::spare_tie_fanout} {
                    set letter [lindex $letters $ties]
                    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] \
                        [format "spare_%02d_tielo_%s" $group $letter]]
                    set tie_net [odb::dbNet_create $block [format "spare_%02d_low_%s" $group $letter]]
                    $tie_net setSigType SIGNAL
                    [$tie findITerm L_LO] connect $tie_net
                    $tie setDoNotTouch 1
                    lappend tie_nets $tie_net
                    lappend cells $tie
                    incr ties
                    set tie_loads 0
                }
                $iterm connect $tie_net
                incr tie_loads
            }

            # Keep every gate from repair
            # The flop stays free, because the tree builder stops on a flop that it may not touch.
            if {![string match dfr* $kind]} {
                $inst setDoNotTouch 1
            }
            lappend cells $inst
        }
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
    foreach inst $cells {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    return $cells
}

# Measure one group, ties included
# Returns the group's width in database units, its area in um2 and its tie cells.
proc spare_group_size {} {
    set db [ord::get_db]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set dont_use [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : ""}]
    set width 0
    set area 0.0
    set inputs 0
    foreach {kind count} $::spare_kinds {
        set master [$db findMaster "sg13g2_$kind"]
        if {$master eq "NULL"} {
            error "spares: the kit has no sg13g2_$kind"
        }
        if {"sg13g2_$kind" in $dont_use} {
            error "spares: sg13g2_$kind is on the dont-use list"
        }
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
                incr inputs $count
            }
        }
        incr width [expr {$count * [$master getWidth]}]
        set area [expr {$area + $count * [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
    set tie [$db findMaster sg13g2_tielo]
    set ties [expr {($inputs + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
    incr width [expr {$ties * [$tie getWidth]}]
    set area [expr {$area + $ties * [$tie getWidth] * [$tie getHeight] / double($dbu) / $dbu}]
    return [list $width $area $inputs $ties]
}

# Place the spare groups
proc place_spare_groups {count} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            error "spares: the block has spare cells already ([$inst getName])"
        }
    }
    lassign [spare_group_size] group_width group_area inputs ties
    puts [format "spares: a group has %d inputs on %d tie cells, %.2f um wide, %.1f um2" $inputs $ties \
        [expr {$group_width / double($dbu)}] $group_area]

    # Share the groups and place them
    set regions [spare_regions $block $group_width]
    set shares [spare_shares $regions $count]
    set group 0
    foreach region $regions share $shares {
        lassign $region name left bottom right top
        puts [format "spares: region %s (%.1f, %.1f) to (%.1f, %.1f) um, %.0f um2 of rows, %d groups" $name \
            [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] [expr {$right / double($dbu)}] \
            [expr {$top / double($dbu)}] [expr {[spare_region_area $region] / $dbu / $dbu}] $share]

        # Stand the groups of a full region beside it
        # The north strip's pockets are overfull with the beam copies, and detailed placement scattered a
        # group put inside one over 200 um of the strip. Such a group goes to a gap in the rows beside
        # the pocket and is held there (FIRM), so that the pocket's overflow is legalized around it.
        set fill [spare_region_fill $block $region]
        if {$fill > 0.9} {
            puts [format "spares: region %s is %.0f%% full, so its groups stand in free rows beside it" $name \
                [expr {100.0 * $fill}]]
        }
        foreach point [spare_grid $region $share] {
            lassign $point x y
            set spot ""
            set status PLACED
            if {$fill > 0.9} {
                set spot [spare_free_spot $block $region $x $y $group_width]
                set status FIRM
            }
            if {$spot eq ""} {
                set spot [spare_spot $region $x $y $group_width]
                set status PLACED
            }
            if {$spot eq ""} {
                error "spares: no row in $name takes a group"
            }
            lassign $spot row spot_x
            foreach inst [spare_group $block $group $row $spot_x] {
                $inst setPlacementStatus $status
            }
            puts [format "spares: group %02d in %s at (%.2f, %.2f) um" $group $name [expr {$spot_x / double($dbu)}] \
                [expr {[[$row getBBox] yMin] / double($dbu)}]]
            incr group
        }
    }
    global_connect
    puts [format "spares: %d groups, %.0f um2" $group [expr {$group * $group_area}]]
}
