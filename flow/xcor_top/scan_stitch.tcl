# Top scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the driver of a net
proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list cell $iterm]
        }
    }
    return {none {}}
}

# Name the clock tree behind a clock pin
# Buffers and inverters are followed back to the root mux, which gives clk_core, or to the clock gate
# that makes clk_smp. Any other clock gate passes every edge in test mode, so its branch belongs to the
# tree that feeds the gate.
proc clock_tree {net} {
    while {1} {
        lassign [net_driver $net] kind driver
        if {$kind ne "cell"} {
            return unknown
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} {
            if {[string match u_clock_gen*u_smp_gate* [$inst getName]]} {
                return clk_smp
            }
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        if {[string match sg13g2_mux2* $master]} {
            return clk_core
        }
        if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
            return unknown
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Collect the top's scan flops with their trees and places
set flops {}
set unknown {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfr* [[$inst getMaster] getName]]} {
        continue
    }
    set tree [clock_tree [[$inst findITerm CLK] getNet]]
    if {$tree eq "unknown"} {
        lappend unknown [$inst getName]
        continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $tree [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
if {[llength $unknown] > 0} {
    error "scan_stitch: [llength $unknown] flops on no known clock tree: [lrange $unknown 0 9]"
}

# Find the slices west to east
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "xcor_slice"} {
        lappend slices [list $inst [[$inst getBBox] xMin]]
    }
}
set slices [lmap item [lsort -integer -index 1 $slices] {lindex $item 0}]
if {[llength $slices] != 4} {
    error "scan_stitch: expected four slices, found [llength $slices]"
}

# Order flops in strips, alternating direction
# Strips of four rows keep each link short. Downward runs start at the north edge, upward runs at the south.
proc serpentine {items direction} {
    set strip_height [expr {4 * 3.78}]
    set strips [dict create]
    foreach item $items {
        set strip [expr {int(floor([lindex $item 3] / $strip_height))}]
        dict lappend strips $strip $item
    }
    set keys [lsort -integer [dict keys $strips]]
    if {$direction eq "down"} {
        set keys [lreverse $keys]
    }
    set ordered {}
    set eastward 1
    foreach key $keys {
        set row [lsort -real -index 2 [dict get $strips $key]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        lappend ordered {*}$row
        set eastward [expr {!$eastward}]
    }
    return $ordered
}

# Split the top's flops into eight segments west to east
# Segment c leads into slice c/2, so the east region's framer flops go to the chains of the eastmost
# slice. Each segment runs down through its clk_core flops and back up through its clk_smp flops, so it
# changes tree at most once and ends near the north edge, where the slices' scan pins are.
set flops [lsort -real -index 2 $flops]
set total [llength $flops]
set segments {}
for {set c 0} {$c < 8} {incr c} {
    set first [expr {$c * $total / 8}]
    set last [expr {($c + 1) * $total / 8 - 1}]
    set group [lrange $flops $first $last]
    set segment [concat [serpentine [lsearch -all -inline -index 1 $group clk_core] down] \
        [serpentine [lsearch -all -inline -index 1 $group clk_smp] up]]

    # Keep segment ends off synchronizer first stages
    # Such a flop must feed only its second stage, so it moves one place up the chain.
    if {[llength $segment] > 1 && [string match *sync*stage1* [[lindex $segment end 0] getName]]} {
        set segment [lreplace $segment end-1 end [lindex $segment end] [lindex $segment end-1]]
    }
    lappend segments $segment
}

# Start every chain beside the scan pins
# A chain's first flop captures a clocked port in functional mode, and sign-off holds such flops to
# within 0.5 ns of their mean clock arrival. Heads spread across the die differed by 0.85 ns
# (top-route-18), so chains 1 to 7 start with one of the first clk_core flops of the westmost
# segment, beside the scan pins, before their own segment.
set west [lindex $segments 0]
if {[llength [lsearch -all -index 1 [lrange $west 0 6] clk_core]] != 7} {
    error "scan_stitch: the westmost segment does not start with seven clk_core flops"
}
set heads [lrange $west 0 6]
set segments [lreplace $segments 0 0 [lrange $west 7 end]]
for {set c 1} {$c < 8} {incr c} {
    set segments [lreplace $segments $c $c [concat [list [lindex $heads [expr {$c - 1}]]] [lindex $segments $c]]]
}

# Make a net on a pin that has none
proc ensure_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Place a new cell where its neighbour stands
proc place_beside {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Add a lockup latch on the launching clock
# The latch opens while the launching clock is low, so the next tree captures half a period later and
# no skew between the trees can break hold while shifting.
proc add_lockup {name clock_net scan_data x y} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "${name}_tie"]
    set release [odb::dbNet_create $block "${name}_reset_b"]
    [$tie findITerm L_HI] connect $release
    [$latch findITerm RESET_B] connect $release
    [$latch findITerm GATE_N] connect $clock_net
    [$latch findITerm D] connect $scan_data
    set output [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm Q] connect $output
    place_beside $latch $x $y
    place_beside $tie $x $y
    return $output
}

# Stitch each chain
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set lockups 0
for {set c 0} {$c < 8} {incr c} {
    set segment [lindex $segments $c]
    set slice [lindex $slices [expr {$c / 2}]]
    set slice_in [$slice findITerm "scan_in\[[expr {$c % 2}]\]"]
    set slice_out [$slice findITerm "scan_out\[[expr {$c % 2}]\]"]

    # Take the slice's scan input off the port
    set in_port [$block findBTerm "scan_in\[$c\]"]
    set scan_data [$in_port getNet]
    if {$scan_data eq "NULL"} {
        set scan_data [odb::dbNet_create $block "scan_in\[$c\]"]
        $in_port connect $scan_data
    }
    $slice_in disconnect

    puts $chain_file "chain $c top [llength $segment] slice [$slice getName] scan_in\[[expr {$c % 2}]\]"
    set previous_tree ""
    set previous_inst ""
    set count 0
    foreach item $segment {
        lassign $item inst tree
        if {$previous_tree ne "" && $tree ne $previous_tree} {
            lassign [$previous_inst getLocation] px py
            set name "scan_lockup_${c}_$count"
            set scan_data [add_lockup $name [[$previous_inst findITerm CLK] getNet] $scan_data $px $py]
            puts $chain_file "lockup $name $previous_tree $tree"
            incr lockups
        }
        [$inst findITerm SCD] connect $scan_data
        set scan_data [ensure_net [$inst findITerm Q] "[$inst getName]_q"]
        puts $chain_file "flop [$inst getName] $tree"
        set previous_tree $tree
        set previous_inst $inst
        incr count
    }

    # Enter the slice through a lockup latch
    # The slice's flops hang on their own branch of the tree behind its clk_core pin.
    if {$previous_inst ne ""} {
        lassign [$previous_inst getLocation] px py
        set name "scan_lockup_${c}_slice"
        set scan_data [add_lockup $name [[$previous_inst findITerm CLK] getNet] $scan_data $px $py]
        puts $chain_file "lockup $name $previous_tree [$slice getName]"
        incr lockups
    }
    $slice_in connect $scan_data
    puts $chain_file "slice [$slice getName] scan_in\[[expr {$c % 2}]\] scan_out\[[expr {$c % 2}]\]"

    # Take the output off its tie cell and drive it from the slice
    set out_port [$block findBTerm "scan_out\[$c\]"]
    set out_net [$out_port getNet]
    foreach iterm [$out_net getITerms] {
        set driver [$iterm getInst]
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
            $iterm disconnect
            odb::dbInst_destroy $driver
        }
    }
    set slice_data [ensure_net $slice_out "u_slice[expr {$c / 2}]_scan_out_$c"]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_buffer_$c"]
    [$buffer findITerm A] connect $slice_data
    [$buffer findITerm X] connect $out_net
    set pin_box [$slice_out getBBox]
    place_beside $buffer [$pin_box xMin] [expr {[[$slice getBBox] yMax] + 5 * $dbu}]
    puts [format "scan_stitch: chain %d has %d top flops and slice chain %s/scan_out\[%d\]" \
        $c [llength $segment] [$slice getName] [expr {$c % 2}]]
}
close $chain_file

# Connect the supplies of the new cells
global_connect
puts "scan_stitch: $lockups lockup latches, chain list in $::env(RESULTS_DIR)/scan_chains.txt"
