# Top clock trunk and taps

set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set trunk_spacing 700
set ::tap_clearance 25
set ::root_clearance 20

# Find the slices and the regions around them
set slices {}
foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend slices $inst
    }
}
if {[llength $slices] != 4} {
    error "clock_trunk.tcl: expected four slices, found [llength $slices]"
}
set ::row_west [tcl::mathfunc::min {*}[lmap slice $slices {[$slice getBBox] xMin}]]
set ::row_east [tcl::mathfunc::max {*}[lmap slice $slices {[$slice getBBox] xMax}]]
set ::row_south [tcl::mathfunc::min {*}[lmap slice $slices {[$slice getBBox] yMin}]]
set ::row_north [tcl::mathfunc::max {*}[lmap slice $slices {[$slice getBBox] yMax}]]

# Find the channels between the slices
set ::channels {}
set sorted [lsort -integer -index 0 [lmap slice $slices {list [[$slice getBBox] xMin] [[$slice getBBox] xMax]}]]
for {set index 1} {$index < [llength $sorted]} {incr index} {
    lappend ::channels [expr {([lindex $sorted $index-1 1] + [lindex $sorted $index 0]) / 2}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        return [centre [$iterm getInst]]
    }
    return [list $x $y]
}

# Region of a cell
# The strips are split at the channels, one part beside each slice, because the beam register copies
# and the other registers there spread over the whole 4 mm and a local tree across them came out
# 0.5 ns late on the routed wires.
proc region_of {inst} {
    lassign [centre $inst] x y
    if {$x < $::row_west} {
        return west
    } elseif {$x > $::row_east} {
        return east
    }
    set part 0
    foreach channel $::channels {
        if {$x > $channel} {
            incr part
        }
    }
    if {$y > $::row_north} {
        return north$part
    } elseif {$y < $::row_south} {
        return south$part
    }
    return channel$part
}

# Find the root and the sample clock
# The clk_smp gate stands beside the root, and its clock input is on the root net.
set smp_gate {}
foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match *u_clock_gen*u_smp_gate* [$inst getName]]} {
        lappend smp_gate $inst
    }
}
if {[llength $smp_gate] != 1} {
    error "clock_trunk.tcl: expected one clk_smp gate, found [llength $smp_gate]"
}
set root_net [[$smp_gate findITerm CLK] getNet]
set sample_net [[$smp_gate findITerm GCLK] getNet]
set root_driver [$root_net getFirstOutput]
if {$root_driver eq "NULL"} {
    error "clock_trunk.tcl: the root net [$root_net getName] has no driver"
}
set ::root_place [centre [$root_driver getInst]]

# Loads of a net, by region
proc loads_by_region {net} {
    set found [dict create]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        dict lappend found [region_of [$iterm getInst]] $iterm
    }
    return $found
}

# Centre of a list of pins
proc pins_centre {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [pin_place $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Median place of a list of pins
# Gates stand at the median of their registers, so that a few registers far off do not pull a gate
# away from the rest, or onto a slice.
proc pins_median {iterms} {
    set xs [lsort -real [lmap iterm $iterms {lindex [pin_place $iterm] 0}]]
    set ys [lsort -real [lmap iterm $iterms {lindex [pin_place $iterm] 1}]]
    set middle [expr {[llength $xs] / 2}]
    return [list [expr {int([lindex $xs $middle])}] [expr {int([lindex $ys $middle])}]]
}

# Runs of a gate's registers along y
# The west and east regions are 2 mm tall, and one gate's registers there can stand at both ends. They
# are cut into runs wherever two neighbours stand more than split_gap apart, and a run of fewer than
# run_minimum registers joins the run beside it.
set ::split_gap 300
set ::run_minimum 4
proc y_runs {iterms} {
    set sorted [lsort -real -index 1 [lmap iterm $iterms {list $iterm [lindex [pin_place $iterm] 1]}]]
    set runs {}
    set run {}
    set last {}
    foreach entry $sorted {
        lassign $entry iterm y
        if {$last ne {} && $y - $last > $::split_gap * $::dbu} {
            lappend runs $run
            set run {}
        }
        lappend run $iterm
        set last $y
    }
    lappend runs $run
    # Join short runs to the neighbour nearer in y
    set changed 1
    while {$changed && [llength $runs] > 1} {
        set changed 0
        for {set index 0} {$index < [llength $runs]} {incr index} {
            set run [lindex $runs $index]
            if {[llength $run] >= $::run_minimum} {
                continue
            }
            if {$index == 0} {
                set other 1
            } elseif {$index == [llength $runs] - 1} {
                set other [expr {$index - 1}]
            } else {
                set y [lindex [pins_centre $run] 1]
                set below [expr {$y - [lindex [pins_centre [lindex $runs $index-1]] 1]}]
                set above [expr {[lindex [pins_centre [lindex $runs $index+1]] 1] - $y}]
                set other [expr {$below <= $above ? $index - 1 : $index + 1}]
            }
            lset runs $other [concat [lindex $runs $other] $run]
            set runs [lreplace $runs $index $index]
            set changed 1
            break
        }
    }
    return $runs
}

# Copy the gates whose registers lie apart
# The placer puts some of a gate's registers beside the logic that they feed, in another region or at
# the far end of the gate's own region. One tree behind one gate across such registers is as deep as
# the distance, and the deepest tree sets the floor to which every tap is padded. Each run of
# registers in each region gets its own copy of the gate, with the same enable and test enable, at the
# median of its registers, and the copy's clock comes from the tap of its region.
set gates_copied 0
foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || $inst eq $smp_gate} {
        continue
    }
    set home [region_of $inst]
    set kept [loads_by_region [[$inst findITerm GCLK] getNet]]

    # Cut each region's group into runs along y; the first run of the home region stays on the gate
    set groups {}
    dict for {region iterms} $kept {
        set runs [y_runs $iterms]
        set index 0
        foreach run $runs {
            lappend groups [list $region [expr {[llength $runs] > 1 ? "${region}_$index" : $region}] $run]
            incr index
        }
    }
    set stays [lsearch -index 0 $groups $home]
    if {$stays < 0} {
        set stays 0
    }
    foreach group $groups {
        lassign $group region label iterms
        if {[llength $iterms] == 0 || $group eq [lindex $groups $stays]} {
            continue
        }
        set name "[$inst getName]_$label"
        set copy [odb::dbInst_create $::block [$inst getMaster] $name]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $::block "${name}_clock"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        lassign [pins_median $iterms] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        puts "clock_trunk: [$inst getName] copied as $label for [llength $iterms] registers"
        incr gates_copied
    }
}

# Place each register clock gate at the median of its registers
# The placer leaves a gate beside the logic of its enable, which can stand far from its registers, and
# the tree behind such a gate is deeper than the others.
set gates_moved 0
foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || $inst eq $smp_gate} {
        continue
    }
    set loads [lsearch -all -inline -not -exact [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : ""}
    }] ""]
    if {[llength $loads] == 0} {
        continue
    }
    $inst setLocation {*}[pins_median $loads]
    $inst setPlacementStatus PLACED
    incr gates_moved
}
puts "clock_trunk: $gates_moved register clock gates placed at the median of their registers"

# Point at a distance along a line of points
proc point_along {points distance} {
    for {set index 1} {$index < [llength $points]} {incr index} {
        lassign [lindex $points $index-1] x0 y0
        lassign [lindex $points $index] x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $length || $index == [llength $points] - 1} {
            set share [expr {$length > 0 ? min(1.0, $distance / double($length)) : 0.0}]
            return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
        }
        set distance [expr {$distance - $length}]
    }
}

# Way from the root to a place
# The trunk runs along the north strip, and south only outside the slices: in the west or east region,
# or down the nearest channel, because the slices leave no room for repeaters and their wires.
proc trunk_way {x y} {
    lassign $::root_place root_x root_y
    if {$y > $::row_north || $x < $::row_west || $x > $::row_east} {
        return [list [list $root_x $root_y] [list $x $root_y] [list $x $y]]
    }
    set down [lindex [lsort -real -index 1 [lmap channel $::channels {list $channel [expr {abs($channel - $x)}]}]] 0 0]
    return [list [list $root_x $root_y] [list $down $root_y] [list $down $y] [list $x $y]]
}

proc way_length {points} {
    set length 0
    for {set index 1} {$index < [llength $points]} {incr index} {
        lassign [lindex $points $index-1] x0 y0
        lassign [lindex $points $index] x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
}

# Place a tap buffer at the centre of its loads
proc place_tap {name loads} {
    lassign [pins_centre $loads] x y

    # Keep a slice's tap clear of the diodes that are fixed in the rows next to its pins
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {$y >= [$box yMax] - $::dbu} {
            set y [expr {$y + $::tap_clearance * $::dbu}]
        } elseif {$y <= [$box yMin] + $::dbu} {
            set y [expr {$y - $::tap_clearance * $::dbu}]
        }
    }
    set pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    set tap [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins \
        -location [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]] -buffer_name clock_tap_$name -net_name clock_tap_$name]
    return [list [get_full_name $tap] $x $y]
}

# Insert a repeater in front of the given pins
proc repeater {name pins point} {
    set cell [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins \
        -location [lmap value $point {expr {$value / double($::dbu)}}] -buffer_name $name -net_name $name]
    return [get_pins [get_full_name $cell]/A]
}

# Build one clock's trunk
# The trunk runs from the root along the north strip, west and east, with a repeater every
# trunk_spacing, and each tap branches off at the repeater nearest to the point where its way leaves
# the strip: straight down in the west and east regions, down the nearest channel inside the row. A
# branch longer than the spacing gets repeaters of its own. The taps share the strip's wire and
# repeaters, where a trunk of its own to each tap would lay one wire per tap along the strip, each
# switching on every edge. Taps nearer the root arrive earlier, and the balance after the tree pads
# them to the latest. One repeater stands beside the root on each side, so that the root buffer drives
# short wires only.
proc build_trunk {clock taps spacing} {
    lassign $::root_place root_x root_y
    set step [expr {$spacing * $::dbu}]
    set attached [dict create]
    set reach [dict create west 0 east 0]
    set tap_nets {}
    dict for {name loads} $taps {
        lassign [place_tap $name $loads] tap x y
        set way [trunk_way $x $y]
        lassign [lindex $way 1] leave_x
        set side [expr {$leave_x < $root_x ? "west" : "east"}]
        set index [expr {int(round(abs($leave_x - $root_x) / double($step)))}]
        dict set reach $side [expr {max([dict get $reach $side], $index)}]

        # Repeaters along the branch, nearest the tap first
        set branch [lrange $way 1 end]
        set length [way_length $branch]
        set count [expr {int(round($length / double($step)))}]
        set head [get_pins $tap/A]
        for {set stage $count} {$stage >= 1} {incr stage -1} {
            set point [point_along $branch [expr {$length * $stage / ($count + 1.0)}]]
            set head [repeater clock_trunk_${name}_b$stage $head $point]
        }
        dict lappend attached "$side $index" $head
        lappend tap_nets [list $name [[[$::block findInst $tap] findITerm X] getNet] $count]
    }

    # The strip's repeaters, furthest first; index 0 stands beside the root
    dict for {side furthest} $reach {
        set sign [expr {$side eq "west" ? -1 : 1}]
        set load {}
        for {set index $furthest} {$index >= 0} {incr index -1} {
            set pins $load
            if {[dict exists $attached "$side $index"]} {
                lappend pins {*}[dict get $attached "$side $index"]
            }
            if {[llength $pins] == 0} {
                continue
            }
            set along [expr {$index == 0 ? $::root_clearance * $::dbu : $index * $step}]
            set load [repeater clock_trunk_${clock}_${side}$index $pins [list [expr {$root_x + $sign * $along}] $root_y]]
        }
    }
    return $tap_nets
}

# Drive each clock's trunk from one strong buffer
# The root multiplexer and the clk_smp gate have drives of 2 and 1. The clk_smp gate itself stays on
# the multiplexer, so that the root buffer drives only clk_core's trunk.
foreach {name net} [list core $root_net smp $sample_net] {
    set driver [$net getFirstOutput]
    lassign [centre [$driver getInst]] x y
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $smp_gate} {
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    set root_buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads \
        -location [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]] -buffer_name clock_root_$name -net_name clock_root_$name]
    set root_net_$name [[[$::block findInst [get_full_name $root_buffer]] findITerm X] getNet]
}

# Group each clock's loads into taps
# Each slice's clock pin gets a tap of its own, so that the four pins are reached alike.
set tap_nets {}
foreach clock {core smp} {
    set net [set root_net_$clock]
    set taps [dict create]
    dict for {region iterms} [loads_by_region $net] {
        foreach iterm $iterms {
            set inst [$iterm getInst]
            if {$inst eq $smp_gate} {
                continue
            }
            if {[[$inst getMaster] isBlock]} {
                dict lappend taps "${clock}_[$inst getName]" $iterm
            } else {
                dict lappend taps "${clock}_$region" $iterm
            }
        }
    }

    foreach entry [build_trunk $clock $taps $trunk_spacing] {
        lassign $entry name tap_net branch
        puts "clock_trunk: tap $name with [llength [dict get $taps $name]] loads, [expr {$branch}] repeaters on its branch"
        if {![string match *u_slice* $name]} {
            lappend tap_nets [$tap_net getName]
        }
    }
}

# Keep the trunk from later steps
foreach inst [$::block getInsts] {
    if {[string match clock_t* [$inst getName]] || [string match clock_root* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

# Build the trees behind the gates first
# The tree builder works on the named nets only and leaves the nets behind gates as they are. Built
# first, the gates' own trees are then timed behind each gate when the taps' trees balance them
# against the registers that the taps reach directly.
set gated_nets {}
foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && $inst ne $smp_gate} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $gated_nets

# Keep the gates' trees as they are built
# The second call otherwise resized 457 of their cells to buf_16 while it balanced the gated branches,
# which doubled the clock network's power. Kept, they are balanced by the cells of the taps' trees.
foreach inst [$::block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

# Build the taps' trees in the flow's own step
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tap_nets}"
puts "clock_trunk: $gates_copied gate copies, trees on [llength $gated_nets] gated nets and [llength $tap_nets] taps"
