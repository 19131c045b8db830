# Beam copy placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the instance that drives a net
proc net_driver_inst {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Put each slice's beam registers beside its pins
# Every copy of the beam register drives one slice pin, and global placement may leave it anywhere on
# the line from the beamformer to that pin, where the clk_core capture in the slice then waits for a long
# wire. Each is set just outside the slice edge next to its pin, and detailed placement makes the rows
# legal. The halo rows are cut 10 um deep, so the copies start 12 um out.
set edge_offset [expr {round(12.0 * $dbu)}]
set moved 0
foreach slice [$block getInsts] {
    if {[[$slice getMaster] getName] ne "xcor_slice"} {
        continue
    }
    set slice_box [$slice getBBox]
    set slice_middle [expr {([$slice_box yMin] + [$slice_box yMax]) / 2}]
    foreach iterm [$slice getITerms] {
        if {![string match {beam_data*} [[$iterm getMTerm] getName]]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "beam_copies.tcl: [$slice getName]/[[$iterm getMTerm] getName] is not connected"
        }
        # Walk back through any buffers and inverters that timing-driven placement kept
        set movers {}
        set driver [net_driver_inst $net]
        while {$driver ne "" && [regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
            lappend movers $driver
            set driver [net_driver_inst [[$driver findITerm A] getNet]]
        }
        if {$driver eq "" || ![string match {sg13g2_sdfr*} [[$driver getMaster] getName]]} {
            error "beam_copies.tcl: [$slice getName]/[[$iterm getMTerm] getName] is not driven by a register ([expr {$driver eq "" ? "none" : [[$driver getMaster] getName]}])"
        }
        lappend movers $driver
        set pin_box [$iterm getBBox]
        foreach inst $movers {
            set master [$inst getMaster]
            set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$master getWidth] / 2}]
            if {[$pin_box yMin] > $slice_middle} {
                set y [expr {[$slice_box yMax] + $edge_offset}]
            } else {
                set y [expr {[$slice_box yMin] - $edge_offset - [$master getHeight]}]
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        incr moved
    }
}
if {$moved != 384} {
    error "beam_copies.tcl: moved $moved beam registers, expected 384"
}
puts "beam_copies: moved $moved beam registers beside the slices' pins"

# Put the east copy beside the east pins
# Left to global placement, the copy for the pins stays near the beamformer, and a second bus then runs
# the length of the north strip beside the one that feeds the slices' copies.
set east_moved 0
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
    if {![regexp {^(beam_data|beam_valid|beam_phase)} [$bterm getName]]} {
        continue
    }
    set movers {}
    set driver [net_driver_inst [$bterm getNet]]
    while {$driver ne "" && [regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
        lappend movers $driver
        set driver [net_driver_inst [[$driver findITerm A] getNet]]
    }
    if {$driver eq "" || ![string match {sg13g2_sdfr*} [[$driver getMaster] getName]]} {
        error "beam_copies.tcl: port [$bterm getName] is not driven by a register"
    }
    lappend movers $driver
    # Before the pins are placed, the middle of the east edge stands in for the pin
    set pin_y [expr {([$die yMin] + [$die yMax]) / 2}]
    set pins [$bterm getBPins]
    if {[llength $pins] > 0 && [[lindex $pins 0] getPlacementStatus] ne "NONE"} {
        set pin_box [$bterm getBBox]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    }
    foreach inst $movers {
        set master [$inst getMaster]
        set x [expr {[$die xMax] - round(30.0 * $dbu) - [$master getWidth]}]
        set y [expr {$pin_y - [$master getHeight] / 2}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    incr east_moved
}
if {$east_moved != 98} {
    error "beam_copies.tcl: moved $east_moved east beam registers, expected 98"
}
puts "beam_copies: moved $east_moved beam registers beside the east pins"
