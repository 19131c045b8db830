# Scan chain stitching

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
# Buffers and inverters are followed back to the clk_core port or to the clock gate that makes clk_acc.
# A register group's clock gate passes every edge in test mode, so its branch belongs to the tree that
# feeds the gate.
proc clock_tree {net} {
    while {1} {
        lassign [net_driver $net] kind driver
        if {$kind eq "port" && $driver eq "clk_core"} {
            return clk_core
        }
        if {$kind ne "cell"} {
            return unknown
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} {
            if {[string match u_acc_gate* [$inst getName]]} {
                return clk_acc
            }
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
            return unknown
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Collect the scan flops with their trees and places
set flops {}
set unknown {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfr* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set tree [clock_tree $clock_net]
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

# Split the flops into two balanced chains
# Chain 0 takes the clk_acc flops of both banks and the westmost clk_core flops, so it changes tree
# exactly once. Chain 1 takes the rest of the clk_core flops. Both start and end at the north edge.
set core_flops [lsort -real -index 2 [lsearch -all -inline -index 1 $flops clk_core]]
set acc_flops [lsearch -all -inline -index 1 $flops clk_acc]
set total [llength $flops]
set core_in_first [expr {($total + 1) / 2 - [llength $acc_flops]}]
if {$core_in_first < 0} {
    error "scan_stitch: more clk_acc flops than half the chain length"
}
set first_core [lrange $core_flops 0 [expr {$core_in_first - 1}]]
set second_core [lrange $core_flops $core_in_first end]

# Run chain 0 down through its clk_core flops and back up through the banks
set chain0 [concat [serpentine $first_core down] [serpentine $acc_flops up]]

# Run chain 1 down its west half and up its east half
set half [expr {[llength $second_core] / 2}]
set chain1 [concat [serpentine [lrange $second_core 0 [expr {$half - 1}]] down] \
    [serpentine [lrange $second_core $half end] up]]

# Keep chain ends off synchronizer first stages
# Such a flop must feed only its second stage, so it moves one place up the chain.
foreach var {chain0 chain1} {
    set chain [set $var]
    if {[string match *sync*stage1* [[lindex $chain end 0] getName]]} {
        set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
        set $var $chain
    }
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
proc place_beside {inst neighbour} {
    lassign [$neighbour getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Stitch each chain
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set lockups 0
foreach index {0 1} chain [list $chain0 $chain1] {
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set scan_data [$in_port getNet]
    if {$scan_data eq "NULL"} {
        set scan_data [odb::dbNet_create $block "scan_in\[$index\]"]
        $in_port connect $scan_data
    }
    set previous_tree ""
    set previous_inst ""
    puts $chain_file "chain $index length [llength $chain]"
    foreach item $chain {
        lassign $item inst tree
        set name [$inst getName]

        # Insert a lockup latch between trees
        # The latch opens while the launching clock is low, so the next tree captures half a period later
        # and no skew between the trees can break hold while shifting.
        if {$previous_tree ne "" && $tree ne $previous_tree} {
            set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] "scan_lockup_$lockups"]
            set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_lockup_${lockups}_tie"]
            set release [odb::dbNet_create $block "scan_lockup_${lockups}_reset_b"]
            [$tie findITerm L_HI] connect $release
            [$latch findITerm RESET_B] connect $release
            [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm D] connect $scan_data
            set scan_data [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
            [$latch findITerm Q] connect $scan_data
            place_beside $latch $previous_inst
            place_beside $tie $previous_inst
            puts $chain_file "lockup [$latch getName] $previous_tree $tree"
            incr lockups
        }

        [$inst findITerm SCD] connect $scan_data
        set scan_data [ensure_net [$inst findITerm Q] "${name}_q"]
        puts $chain_file "flop $name $tree"
        set previous_tree $tree
        set previous_inst $inst
    }

    # Take the output off its tie cell and drive it from the chain
    set out_net [$out_port getNet]
    foreach iterm [$out_net getITerms] {
        set driver [$iterm getInst]
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
            $iterm disconnect
            odb::dbInst_destroy $driver
        }
    }
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $scan_data
    [$buffer findITerm X] connect $out_net
    place_beside $buffer $previous_inst
    puts [format "scan_stitch: chain %d has %d flops" $index [llength $chain]]
}
close $chain_file

# Connect the supplies of the new cells
global_connect
puts "scan_stitch: $lockups lockup latches, chain list in $::env(RESULTS_DIR)/scan_chains.txt"
