# Top pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the regions
# The west region ends at the first slice and the east region starts after the last.
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set row_left $die_width
set row_right 0.0
set row_middle 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "xcor_slice"} {
        set box [$inst getBBox]
        set row_left [expr {min($row_left, [$box xMin] / double($dbu))}]
        set row_right [expr {max($row_right, [$box xMax] / double($dbu))}]
        set row_middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
}

# Name ports by pattern
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    return $names
}
proc span {low high} {
    return [format "%.2f-%.2f" $low $high]
}

# Place the sample bus on the west edge
set west [port_names {smp_*}]
set_io_pin_constraint -region left:[span 10.0 [expr {$die_height - 10.0}]] -pin_names $west
set_io_pin_constraint -pin_names [port_names {smp_data*}] -group -order

# Place the beam stream and the frame port on the east edge
# The beam stream leaves from the north half, beside the strip that carries the beam bus, and the frame
# port from the south half, beside the readout buses.
set beams [port_names {beam_*}]
set frames [port_names {frm_*}]
set_io_pin_constraint -region right:[span $row_middle [expr {$die_height - 10.0}]] -pin_names $beams
set_io_pin_constraint -pin_names [port_names {beam_data*}] -group -order
set_io_pin_constraint -region right:[span 10.0 $row_middle] -pin_names $frames
set_io_pin_constraint -pin_names [port_names {frm_data*}] -group -order

# Place the clock at the middle of the north edge
# From there the tree reaches both ends of the row and all four slices with similar delay.
set middle [expr {$die_width / 2.0}]
set_io_pin_constraint -region top:[span [expr {$middle - 5.0}] [expr {$middle + 5.0}]] -pin_names clk_core

# Place the register port and the test pins on the north edge above the west region
set north [port_names {scan_clk rst_n test_mode scan_en scan_in* scan_out* reg_*}]
set_io_pin_constraint -region top:[span 10.0 [expr {$row_left - 10.0}]] -pin_names $north

# Check that every signal port has a side
set placed [concat $west $beams $frames clk_core $north]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
        error "pins.tcl: port [$bterm getName] has no side"
    }
}
puts [format "pins: %d west, %d east, %d north; row from %.2f to %.2f um" \
    [llength $west] [expr {[llength $beams] + [llength $frames]}] [expr {[llength $north] + 1}] $row_left $row_right]
