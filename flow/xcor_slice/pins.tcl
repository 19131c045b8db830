# Slice pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the east column
# Pins stand only where no macro lies beneath, so that their wires reach the cells without crossing one.
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set column_left 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set column_left [expr {max($column_left, [[$inst getBBox] xMax] / double($dbu))}]
    }
}
set span [format "%.2f-%.2f" [expr {$column_left + 10.0}] [expr {$die_right - 10.0}]]
puts "pins: north and south pins between x = $span um"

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

# Place broadcast, sequencer, configuration, clock and test pins north
set north [port_names {clk_core rst_n test_mode scan_en scan_in* scan_out* smp_phase* seq_* cfg_*}]
set beams [port_names {beam_data*}]
set_io_pin_constraint -region top:$span -pin_names [concat $north $beams]
set_io_pin_constraint -pin_names $beams -group -order

# Place the readout port south
set south [port_names {rd_*}]
set_io_pin_constraint -region bottom:$span -pin_names $south
set_io_pin_constraint -pin_names [port_names {rd_data*}] -group -order
