# Floorplan target check

# Inputs come from the environment:
#   LEF_FILES   technology, cell and macro LEFs
#   DEF_FILE    the placed design
#   LEVEL       xcor_slice or xcor_top
#   CONFIG_MK   the level's layout settings
#   UTIL_RANGE  lowest and highest standard-cell utilization in percent
#   MUTATION    optional script sourced after loading, to damage the design on purpose

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level $::env(LEVEL)
set failures 0

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc fail {message} {
    puts "check_floorplan: FAIL $message"
    incr ::failures
}

proc pass {message} {
    puts "check_floorplan: ok   $message"
}

# Damage the design for the check's own test
if {[info exists ::env(MUTATION)] && $::env(MUTATION) ne ""} {
    puts "check_floorplan: applying $::env(MUTATION)"
    source $::env(MUTATION)
}

set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "check_floorplan: %s die %.2f x %.2f um" $level [um [$die dx]] [um [$die dy]]]

# Collect macros and standard cells
set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[$master isFiller] || [string match "*decap*" [$master getName]] || [string match "*fill*" [$master getName]]} {
        continue
    }
    if {![$master isCore]} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# Check macro orientation and containment
set macro_area 0.0
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
    if {$orient ni {R0 MX}} {
        fail "$name is placed $orient; only R0 and MX are allowed"
    } else {
        pass "$name orientation $orient"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is not fixed ([$inst getPlacementStatus])"
    }
}

# Check the slice's memory column
if {$level eq "xcor_slice"} {
    if {[llength $macros] != 4} {
        fail "expected four memories, found [llength $macros]"
    }
    set column [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $macros]
    set expected {{bank[^0-9]*0[^0-9].*memory_i R0} {bank[^0-9]*0[^0-9].*memory_q MX} {bank[^0-9]*1[^0-9].*memory_i R0} {bank[^0-9]*1[^0-9].*memory_q MX}}
    foreach inst $column want $expected {
        if {$inst eq "" || $want eq ""} {
            continue
        }
        lassign $want pattern orient
        set name [$inst getName]
        if {![regexp $pattern $name] || [$inst getOrient] ne $orient} {
            fail "column order: found $name [$inst getOrient] where $pattern $orient belongs"
        }
    }
    foreach inst $macros {
        if {abs([um [[$inst getBBox] xMin]] - [um [$core xMin]]) > 1.0} {
            fail "[$inst getName] is not on the west edge of the core"
        }
    }
}

# Check the top's slice row and channels
if {$level eq "xcor_top"} {
    set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
        [lmap inst $macros {expr {[[$inst getMaster] getName] eq "xcor_slice" ? $inst : [continue]}}]]
    if {[llength $slices] != 4} {
        fail "expected four slices, found [llength $slices]"
    }
    for {set index 1} {$index < [llength $slices]} {incr index} {
        set channel [um [expr {[[[lindex $slices $index] getBBox] xMin] - [[[lindex $slices [expr {$index - 1}]] getBBox] xMax]}]]
        if {$channel > 40.0 + 1e-6} {
            fail [format "channel %d is %.2f um wide; at most 40 um" $index $channel]
        } elseif {$channel < 0} {
            fail [format "slices %d and %d overlap" [expr {$index - 1}] $index]
        } else {
            pass [format "channel %d is %.2f um" $index $channel]
        }
    }
}

# Check keep-outs around macros
set halo [expr {10.0 * $dbu}]
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isCore] || [$master isFiller]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set mbox [$macro getBBox]
        if {[$box xMax] > [$mbox xMin] - $halo && [$box xMin] < [$mbox xMax] + $halo &&
            [$box yMax] > [$mbox yMin] - $halo && [$box yMin] < [$mbox yMax] + $halo} {
            incr intruders
            if {$intruders <= 5} {
                puts "check_floorplan: [$inst getName] lies in the keep-out of [$macro getName]"
            }
        }
    }
}
if {$intruders > 0} {
    fail "$intruders standard cells lie within 10 um of a macro"
} else {
    pass "no standard cell within 10 um of a macro"
}

# Outline the standard-cell regions
# Slice: the two bands between each bank's memories, and the east column. Top: the west and east regions
# and the north strip, where the beam copies stand. The south strip and the channels hold no logic.
set regions {}
if {$level eq "xcor_slice" && [llength $macros] == 4} {
    set column [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $macros]
    set column_right [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMax}]]
    lappend regions [list "band 0" [$core xMin] [[[lindex $column 1] getBBox] yMax] $column_right \
        [[[lindex $column 0] getBBox] yMin]]
    lappend regions [list "band 1" [$core xMin] [[[lindex $column 3] getBBox] yMax] $column_right \
        [[[lindex $column 2] getBBox] yMin]]
    lappend regions [list "east column" $column_right [$core yMin] [$core xMax] [$core yMax]]
}
if {$level eq "xcor_top" && [llength $slices] == 4} {
    set row_left [[[lindex $slices 0] getBBox] xMin]
    set row_right [[[lindex $slices end] getBBox] xMax]
    set row_top [[[lindex $slices 0] getBBox] yMax]
    lappend regions [list "west region" [$core xMin] [$core yMin] $row_left [$core yMax]]
    lappend regions [list "east region" $row_right [$core yMin] [$core xMax] [$core yMax]]
    lappend regions [list "north strip" $row_left $row_top $row_right [$core yMax]]
}
if {[llength $regions] == 0} {
    fail "no standard-cell regions, since the macros are not as planned"
}

# Count spare groups by region
# Every region must hold at least one group, so that a metal-only ECO finds spare gates nearby. A group
# goes by its number, and every cell of it must lie in the same region.
set group_regions [dict create]
set strays 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set found ""
    foreach region $regions {
        lassign $region name left bottom right top
        if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
            set found $name
            break
        }
    }
    if {$found eq ""} {
        incr strays
        if {$strays <= 5} {
            puts "check_floorplan: [$inst getName] lies in no standard-cell region"
        }
        continue
    }
    dict lappend group_regions $group $found
}
if {$strays > 0} {
    fail "$strays spare cells lie outside the standard-cell regions"
}
set region_groups [dict create]
dict for {group names} $group_regions {
    set names [lsort -unique $names]
    if {[llength $names] > 1} {
        fail "spare group $group is split over [join $names { and }]"
    }
    dict lappend region_groups [lindex $names 0] $group
}
foreach region $regions {
    set name [lindex $region 0]
    set count [expr {[dict exists $region_groups $name] ? [llength [dict get $region_groups $name]] : 0}]
    if {$count == 0} {
        fail "$name holds no spare group"
    } else {
        pass "$name holds $count spare groups"
    }
}

# Check standard-cell utilization
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
lassign $::env(UTIL_RANGE) util_low util_high
if {$utilization < $util_low || $utilization > $util_high} {
    fail [format "utilization %.1f%% outside %s%% to %s%%" $utilization $util_low $util_high]
} else {
    pass [format "utilization %.1f%% (range %s%% to %s%%)" $utilization $util_low $util_high]
}

# Pin sides by port prefix
if {$level eq "xcor_slice"} {
    set sides {
        clk_core north rst_n north test_mode north scan_en north scan_in* north scan_out* north
        smp_phase* north beam_* north seq_* north cfg_* north rd_* south
    }
} else {
    set sides {
        clk_core north scan_clk north rst_n north test_mode north scan_en north scan_in* north scan_out* north
        reg_* north smp_* west beam_* east frm_* east
    }
}

# Check pin sides and layers
set top_layer_number [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set want ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set want $side
            break
        }
    }
    if {$want eq ""} {
        fail "port $name has no side in the floorplan targets"
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [$shape getTechLayer]
            if {[$layer getRoutingLevel] > $top_layer_number} {
                fail "port $name has a shape on [$layer getName], above Metal5"
            }
            set side ""
            if {[$shape yMax] >= [$die yMax] - 1} { set side north }
            if {[$shape yMin] <= [$die yMin] + 1} { set side south }
            if {[$shape xMin] <= [$die xMin] + 1} { set side west }
            if {[$shape xMax] >= [$die xMax] - 1} { set side east }
            if {$side ne $want} {
                fail "port $name is on the [expr {$side eq "" ? "inside" : $side}] side; the floorplan puts it $want"
            }
        }
    }
}
pass "pin sides and layers checked for [llength [$block getBTerms]] ports"

# Check the routing-layer settings
set settings [read [open $::env(CONFIG_MK)]]
if {![regexp -line {^export MAX_ROUTING_LAYER\s*=\s*Metal5\s*$} $settings]} {
    fail "MAX_ROUTING_LAYER is not Metal5 in $::env(CONFIG_MK)"
} else {
    pass "signal routing ends at Metal5"
}

# Check signal wires already routed
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_layer_number} {
            fail "net [$net getName] is routed on [[$shape getTechLayer] getName]"
            break
        }
    }
}

# Report the verdict
if {$failures > 0} {
    puts "check_floorplan: $level FAILED with $failures findings"
    exit 1
}
puts "check_floorplan: $level PASSED"
