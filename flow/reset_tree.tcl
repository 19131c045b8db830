# Reset tree

set ::reset_tree_prefix rst_tree_
set ::reset_tree_fanout 8
set ::reset_tree_pins {RESET_B SET_B}

# Buffers and the delay cells of hold repair
proc reset_tree_is_buffer {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]}]
}

proc reset_tree_is_diode {iterm} {
    return [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]
}

# Driver of a net: an output pin, or an input port
proc reset_tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return ""
}

proc reset_tree_center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the reset roots
# Every asynchronous reset or set pin is traced back through buffers to the port or cell that drives it.
# The net that this source drives is the root.
proc reset_tree_roots {} {
    set block [ord::get_db_block]
    set roots [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni $::reset_tree_pins} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            set seen 0
            while {1} {
                set driver [reset_tree_driver $net]
                if {$driver eq "" || ![string match *dbITerm $driver] || ![reset_tree_is_buffer [$driver getInst]]} {
                    break
                }
                set input [[$driver getInst] findITerm A]
                if {[$input getNet] eq "NULL" || [incr seen] > 100} {
                    break
                }
                set net [$input getNet]
            }
            # Leave reset pins tied off
            set source [reset_tree_driver $net]
            if {[string match *dbITerm $source] && [string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} {
                continue
            }
            dict set roots [$net getName] $net
        }
    }
    return [dict values $roots]
}

# Collect the buffers, nets and loads below a root
proc reset_tree_cone {root} {
    set buffers {}
    set nets [list $root]
    set sinks {}
    set depth [dict create]
    set queue [list [list $root 0]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net level
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[reset_tree_is_buffer $inst] && [[$iterm getMTerm] getName] eq "A"} {
                set output [[$inst findITerm X] getNet]
                lappend buffers $inst
                # A repeater on a long branch is no level of the tree
                set step [expr {[string match $::reset_tree_prefix*_repeater_* [$inst getName]] ? 0 : 1}]
                if {$output ne "NULL"} {
                    lappend nets $output
                    lappend queue [list $output [expr {$level + $step}]]
                }
            } else {
                lappend sinks $iterm
                dict set depth [$inst getName]/[[$iterm getMTerm] getName] $level
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend sinks $bterm
                dict set depth [$bterm getName] $level
            }
        }
    }
    return [list $buffers $nets $sinks $depth]
}

# Census of every reset root
# Prints levels, buffers, area and fanout for each root, and returns the findings that break the tree's
# rules: a buffer below a root not named as the tree's, or a net with more loads than the fanout limit.
proc reset_tree_census {{label ""}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set findings {}
    set total_buffers 0
    set total_tree 0
    set total_area 0.0
    foreach root [reset_tree_roots] {
        lassign [reset_tree_cone $root] buffers nets sinks depth
        set tree 0
        set area 0.0
        set sizes [dict create]
        foreach inst $buffers {
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
            dict incr sizes [$master getName]
            if {[string match $::reset_tree_prefix* [$inst getName]]} {
                incr tree
            } else {
                lappend findings "[$inst getName] ([$master getName]) is a buffer below [$root getName] outside the tree"
            }
        }
        set widest 0
        foreach net $nets {
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && ![reset_tree_is_diode $iterm]} {
                    incr loads
                }
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    incr loads
                }
            }
            set widest [expr {max($widest, $loads)}]
            if {$loads > $::reset_tree_fanout} {
                lappend findings "[$net getName] below [$root getName] drives $loads loads, over $::reset_tree_fanout"
            }
        }
        set levels [lsort -integer -unique [dict values $depth]]
        if {[llength $sinks] <= $::reset_tree_fanout && [llength $buffers] == 0} {
            continue
        }
        set source [reset_tree_driver $root]
        set source [expr {[string match *dbITerm $source] ? [[$source getInst] getName] : "port [$source getName]"}]
        puts [format "reset_tree: %s%s from %s: %d loads, %d buffers (%d of the tree), %.1f um2, levels %s, widest net %d" \
            $label [$root getName] $source [llength $sinks] [llength $buffers] $tree $area \
            [join [list [lindex $levels 0] [lindex $levels end]] " to "] $widest]
        if {[dict size $sizes] > 0} {
            puts "reset_tree:   [join [lmap {cell count} [lsort -stride 2 $sizes] {set _ "$count $cell"}] {, }]"
        }
        incr total_buffers [llength $buffers]
        incr total_tree $tree
        set total_area [expr {$total_area + $area}]
    }
    puts [format "reset_tree: %stotal %d buffers (%d of the tree), %.1f um2" $label $total_buffers $total_tree \
        $total_area]
    return $findings
}

# Tree building

# Reset pin loads and buffer input loads, in fF, and wire capacitance per um, for choosing drives
set ::reset_tree_sink_load 4.8
set ::reset_tree_wire_load 0.173
set ::reset_tree_drives {{sg13g2_buf_2 45} {sg13g2_buf_4 90} {sg13g2_buf_8 180} {sg13g2_buf_16 1e9}}
set ::reset_tree_input_load {sg13g2_buf_2 2.5 sg13g2_buf_4 3.5 sg13g2_buf_8 8.0 sg13g2_buf_16 16.0}
# Repeaters cost about 0.14 ns each at the slow corner, and a millimetre of routed wire far less, so they
# stand only where a run is longer than this.
set ::reset_tree_repeater_spacing 1500
set ::reset_tree_region_levels 2

# Region of a point among the macros
# Macro edges cut the core into columns and rows of cells, so that a point's column and row index name
# its region: a band between memories, a part of the slice's east column, or a strip or region of the top.
proc reset_tree_region {x y} {
    set column 0
    foreach edge $::reset_tree_xs {
        if {$x > $edge} {
            incr column
        }
    }
    set row 0
    foreach edge $::reset_tree_ys {
        if {$y > $edge} {
            incr row
        }
    }
    return $column,$row
}

proc reset_tree_in_macro {x y} {
    foreach box $::reset_tree_macros {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# Move a point out of a macro to its nearest edge
proc reset_tree_clear {x y} {
    foreach box $::reset_tree_macros {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
        }
    }
    return [list $x $y]
}

# Split items into groups of at most the fanout limit
# An item is {object x y}. Below the region levels a group never spans two regions. The set is cut
# across its longer side, at a count that keeps every group as full as the limit allows.
proc reset_tree_split {items by_region} {
    set count [llength $items]
    if {$count <= $::reset_tree_fanout} {
        return [list $items]
    }
    if {$by_region} {
        set regions [dict create]
        foreach item $items {
            lassign $item object x y
            dict lappend regions [reset_tree_region $x $y] $item
        }
        if {[dict size $regions] > 1} {
            set groups {}
            foreach region [dict keys $regions] {
                lappend groups {*}[reset_tree_split [dict get $regions $region] 0]
            }
            return $groups
        }
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set groups [expr {($count + $::reset_tree_fanout - 1) / $::reset_tree_fanout}]
    set cut [expr {$count * ($groups / 2) / $groups}]
    return [concat [reset_tree_split [lrange $sorted 0 [expr {$cut - 1}]] 0] \
        [reset_tree_split [lrange $sorted $cut end] 0]]
}

# Place and size one tree buffer for a group and connect the group to it
proc reset_tree_buffer {block name items} {
    set dbu [$block getDbUnitsPerMicron]
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set x [expr {round(([::tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
    set y [expr {round(([::tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]

    # Stand on the member nearest the centre where the centre lies on a macro
    if {[reset_tree_in_macro $x $y]} {
        set best ""
        foreach item $items {
            set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set near $item
            }
        }
        lassign $near object x y
    }

    # Size for the pins and the wire's half perimeter
    set span [expr {([tcl::mathfunc::max $x {*}$xs] - [tcl::mathfunc::min $x {*}$xs] \
        + [tcl::mathfunc::max $y {*}$ys] - [tcl::mathfunc::min $y {*}$ys]) / double($dbu)}]
    set load [expr {1.2 * $span * $::reset_tree_wire_load}]
    foreach item $items {
        set object [lindex $item 0]
        if {[string match *dbInst $object]} {
            set load [expr {$load + [dict get $::reset_tree_input_load [[$object getMaster] getName]]}]
        } else {
            set load [expr {$load + $::reset_tree_sink_load}]
        }
    }
    foreach drive $::reset_tree_drives {
        lassign $drive cell limit
        if {$load <= $limit} {
            break
        }
    }
    set inst [reset_tree_insert $block $name $cell $x $y]
    set net [[$inst findITerm X] getNet]

    # Repeat the branches that run further than the repeater spacing
    # A group of far-apart members, such as a register unit's copies at both ends of the top, would
    # otherwise leave one buffer driving millimetres of wire, beyond the kit's slew limit.
    set repeaters {}
    set number 0
    foreach item $items {
        lassign $item object item_x item_y
        set target $net
        set distance [expr {(abs($item_x - $x) + abs($item_y - $y)) / double($dbu)}]
        set steps [expr {int($distance / $::reset_tree_repeater_spacing)}]
        for {set step 1} {$step <= $steps} {incr step} {
            set fraction [expr {double($step) / ($steps + 1)}]
            lassign [reset_tree_clear [expr {round($x + ($item_x - $x) * $fraction)}] \
                [expr {round($y + ($item_y - $y) * $fraction)}]] repeater_x repeater_y
            set repeater [reset_tree_insert $block ${name}_repeater_${number}_$step sg13g2_buf_16 \
                $repeater_x $repeater_y]
            [$repeater findITerm A] connect $target
            set target [[$repeater findITerm X] getNet]
            lappend repeaters $repeater
        }
        if {[string match *dbInst $object]} {
            [$object findITerm A] connect $target
        } else {
            $object connect $target
        }
        incr number
    }
    return [list $inst $x $y $repeaters]
}

# Create a buffer and its output net, centred on a point of the core
# The net takes the buffer's name with a suffix, because a netlist reader refuses a cell and a wire of
# one name.
proc reset_tree_insert {block name cell x y} {
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType SIGNAL
    [$inst findITerm X] connect $net
    set core [$block getCoreArea]
    set left [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set bottom [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    return $inst
}

# Build a tree on every reset root
# The buffers that synthesis and earlier repair left below the root are removed, its loads are clustered
# by place into leaves of at most eight, and the leaves are joined level by level until one buffer is
# left. That buffer is reached from the root through repeaters. The tree's nets are kept from repair, so
# that repair can size the tree's buffers but neither buffers nor removes them.
proc build_reset_trees {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Collect the macros and their edges
    set halo [expr {10 * $dbu}]
    set ::reset_tree_macros {}
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend ::reset_tree_macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
    }
    set ::reset_tree_xs [lsort -integer -unique $xs]
    set ::reset_tree_ys [lsort -integer -unique $ys]

    set index 0
    foreach root [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [reset_tree_roots]] {
        lassign [reset_tree_cone $root] buffers nets sinks
        if {[llength $sinks] <= $::reset_tree_fanout} {
            continue
        }
        set source [reset_tree_driver $root]

        # Take out the old buffers
        # A tree built before is taken out too, so its nets are released from repair first.
        foreach net $nets {
            $net setDoNotTouch 0
        }
        foreach sink $sinks {
            $sink disconnect
        }
        foreach inst $buffers {
            odb::dbInst_destroy $inst
        }
        foreach net [lrange $nets 1 end] {
            odb::dbNet_destroy $net
        }

        # Join the loads level by level
        set items {}
        foreach sink $sinks {
            if {[string match *dbITerm $sink]} {
                lappend items [list $sink {*}[reset_tree_center [$sink getInst]]]
            } else {
                lappend items [list $sink {*}[reset_tree_center $sink]]
            }
        }
        set level 0
        set tree {}
        while {[llength $items] > 1 || $level == 0} {
            set groups [reset_tree_split $items [expr {$level < $::reset_tree_region_levels}]]
            set next {}
            set number 0
            foreach group $groups {
                lassign [reset_tree_buffer $block ${::reset_tree_prefix}${index}_${level}_$number $group] inst x y \
                    repeaters
                lappend next [list $inst $x $y]
                lappend tree $inst {*}$repeaters
                incr number
            }
            puts "reset_tree: [$root getName] level $level, [llength $groups] buffers"
            set items $next
            incr level
        }

        # Run repeaters from the root to the top of the tree
        lassign [lindex $items 0] top x y
        if {[string match *dbITerm $source]} {
            lassign [reset_tree_center [$source getInst]] start_x start_y
        } else {
            lassign [reset_tree_center $source] start_x start_y
        }
        set distance [expr {(abs($x - $start_x) + abs($y - $start_y)) / double($dbu)}]

        # An input port drives a repeater beside its pin, as every input does
        set port [expr {![string match *dbITerm $source]}]
        set steps [expr {int($distance / $::reset_tree_repeater_spacing) + $port}]
        set driven $top
        for {set step 1} {$step <= $steps} {incr step} {
            set fraction [expr {$port ? double($step) / $steps : double($step) / ($steps + 1)}]
            lassign [reset_tree_clear [expr {round($x + ($start_x - $x) * $fraction)}] \
                [expr {round($y + ($start_y - $y) * $fraction)}]] repeater_x repeater_y
            set repeater [reset_tree_insert $block ${::reset_tree_prefix}${index}_repeater_$step sg13g2_buf_16 \
                $repeater_x $repeater_y]
            [$driven findITerm A] connect [[$repeater findITerm X] getNet]
            lappend tree $repeater
            set driven $repeater
        }
        [$driven findITerm A] connect $root

        # Keep the tree's nets from repair
        $root setDoNotTouch 1
        foreach inst $tree {
            [[$inst findITerm X] getNet] setDoNotTouch 1
        }
        set repeaters [llength [lsearch -all [lmap inst $tree {$inst getName}] *_repeater_*]]
        puts [format "reset_tree: %s: %d loads, %d buffers taken out, %d levels and %d repeaters built as %s%d_*" \
            [$root getName] [llength $sinks] [llength $buffers] $level $repeaters $::reset_tree_prefix $index]
        incr index
    }
    global_connect
}
