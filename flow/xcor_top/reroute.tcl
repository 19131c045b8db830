# Top global route after repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Add a diode on a net at a place
proc add_diode {name net x y status {orient R0}} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_antennanp] $name]
    [$inst findITerm A] connect $net
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}

# Find the rows beside a slice edge at a point
# Rows that start at least 10 um above the edge, nearest first, or end 10 um below it.
proc rows_beside {rows x edge north} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set found {}
    foreach row $rows {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x >= [$box xMax] - 2 * $dbu} {
            continue
        }
        if {$north && [$box yMin] >= $edge + 10 * $dbu} {
            lappend found [list $row [expr {[$box yMin] - $edge}]]
        } elseif {!$north && [$box yMax] <= $edge - 10 * $dbu} {
            lappend found [list $row [expr {$edge - [$box yMax]}]]
        }
    }
    return [lmap item [lsort -integer -index 1 $found] {lindex $item 0}]
}

# Protect the wires across each slice's edge
# A long top wire into a slice input or out of a slice output needs a diode at the gate's end. A diode
# stands beside each slice input, and beside each top gate that a slice drives. The diodes at the
# inputs are fixed on the first free rows straight above or below their pins, stacked four rows deep,
# before the other cells are legalized. Placed loosely, they were pushed 20 to 150 um away by the
# repeaters of the buses, and the router then joined some of them above Metal3, where the sign-off check
# found the pin's Metal3 wire unprotected while the router's own check passed it.
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set inputs 0
set loads 0
set loose 0
foreach slice [$block getInsts] {
    if {[[$slice getMaster] getName] ne "xcor_slice"} {
        continue
    }
    set box [$slice getBBox]
    set pins {}
    foreach iterm [$slice getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] eq "clk_core"} {
            continue
        }
        lappend pins [list $iterm [[$iterm getBBox] xMin]]
    }
    set stack 0
    foreach item [lsort -integer -index 1 $pins] {
        lassign $item iterm pin_x
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            set north [expr {[[$iterm getBBox] yMin] > ([$box yMin] + [$box yMax]) / 2}]
            set edge [expr {$north ? [$box yMax] : [$box yMin]}]
            set row [lindex [rows_beside $rows $pin_x $edge $north] [expr {$stack % 4}]]
            set name "antenna_[$slice getName]_[incr inputs]"
            if {$row eq ""} {
                add_diode $name $net $pin_x [expr {$north ? $edge + 12 * $dbu : $edge - 16 * $dbu}] PLACED
                incr loose
            } else {
                set row_box [$row getBBox]
                set x [expr {[$row_box xMin] + (($pin_x - [$row_box xMin]) / $site_width) * $site_width}]
                add_diode $name $net $x [$row_box yMin] FIRM [$row getOrient]
            }
            incr stack
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {$inst eq $slice || ![$load isInputSignal] || [[$inst getMaster] isBlock]} {
                    continue
                }
                lassign [$inst getLocation] lx ly
                add_diode "antenna_load_[incr loads]" $net $lx $ly PLACED
            }
        }
    }
}
puts "reroute: $inputs diodes fixed beside slice inputs ($loose left loose), $loads beside gates that the slices drive"

# Buffer the inputs that repair left bare
source [file join [file dirname [info script]] .. port_buffers.tcl]
buffer_bare_inputs

# Legalize the cells around the diodes and connect their supplies
# The diodes go in after the flow's repairs at global route, whose buffers would otherwise push them
# away from the pins.
global_connect
detailed_placement
check_placement

# Route every net again with the diodes in
# An incremental route after repair also left a few gcell edges at the corners of the east slice over
# capacity by a track or two.
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt -verbose
write_guides $::env(RESULTS_DIR)/route.guide
