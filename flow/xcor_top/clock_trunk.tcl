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

# Copy the gates whose registers lie in more than one region
# The register file's pair and active groups have their gates in the west region, and the placer puts
# about a tenth of their registers in the east region and along the north strip, next to the logic that
# they feed. Behind one gate those registers hang on branches across the die, which came out up to
# 0.6 ns late on the routed wires. Each other region gets its own copy of the gate, with the same
# enable and test enable, beside its registers, and the copy's clock comes from that region's tap.
set gates_copied 0
foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || $inst eq $smp_gate} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set regions [loads_by_region $gated]
    set home [region_of $inst]
    dict for {region iterms} $regions {
        if {$region eq $home} {
            continue
        }
        set name "[$inst getName]_$region"
        set copy [odb::dbInst_create $::block [$inst getMaster] $name]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $::block "${name}_clock"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        set xs {}
        set ys {}
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
            lassign [pin_place $iterm] x y
            lappend xs $x
            lappend ys $y
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        puts "clock_trunk: [$inst getName] copied to the $region region for [llength $iterms] registers"
        incr gates_copied
    }
}

# Place each register clock gate at the centre of its registers
# The placer leaves a gate beside the logic of its enable. The active set's gate stood in the south-west
# corner, 1.8 mm from its furthest registers, and its tree came out 0.4 ns deeper than the others. That
# tree sets the floor that every tap is padded to, and with it the insertion delay.
set gates_moved 0
foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || $inst eq $smp_gate} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [pin_place $iterm] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        continue
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr gates_moved
}
puts "clock_trunk: $gates_moved register clock gates placed at the centre of their registers"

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

# Build a tap and its trunk
# The tap buffer stands at the centre of its loads, and the given number of repeaters are spaced evenly
# along the trunk's way to it. One more repeater stands beside the root, so that the root buffer drives
# short wires only: eight trunks fanning out from one net took 0.5 ns in their first stage.
proc build_tap {name loads stages} {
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
    set way [trunk_way $x $y]
    set length [way_length $way]
    set load [get_pins [get_full_name $tap]/A]
    for {set stage $stages} {$stage >= 0} {incr stage -1} {
        set along [expr {$stage == 0 ? $::root_clearance * $::dbu : $length * $stage / ($stages + 1.0)}]
        set point [lmap value [point_along $way $along] {expr {$value / $::dbu}}]
        set repeater [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $load -location $point \
            -buffer_name clock_trunk_${name}_$stage -net_name clock_trunk_${name}_$stage]
        set load [get_pins [get_full_name $repeater]/A]
    }
    return [[[$::block findInst [get_full_name $tap]] findITerm X] getNet]
}

# Drive each clock's trunks from one strong buffer
# The root multiplexer and the clk_smp gate have drives of 2 and 1 and would pass a slow edge to eight
# and six trunks. The clk_smp gate itself stays on the multiplexer, so that the root buffer drives no
# more than the eight trunks of clk_core.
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

    # Give every tap the same number of repeaters, set by the longest
    # The count is rounded to the nearest, not up, so that a trunk a few microns over a multiple of the
    # spacing does not add a repeater on every branch: 3,502 um gave every clk_smp tap a sixth repeater
    # and raised the insertion delay by 0.4 ns. The spacing then lies between 0.8 and 1.2 times the
    # nominal one.
    set longest 0
    dict for {name iterms} $taps {
        set longest [expr {max($longest, [way_length [trunk_way {*}[pins_centre $iterms]]])}]
    }
    set stages [expr {max(0, int(round($longest / double($::dbu) / $trunk_spacing)) - 1)}]
    dict for {name iterms} $taps {
        set tap_net [build_tap $name $iterms $stages]
        puts "clock_trunk: tap $name with [llength $iterms] loads behind [expr {$stages + 1}] repeaters"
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
