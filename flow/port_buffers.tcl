# Input port buffers

# Buffer every input port that repair left driving logic directly
# Timing repair may take out a port's input buffer, and the port then meets a flop or a gate with its
# own wire only. The port gets a buffer again, so that every input sees one cell of known load.
proc buffer_bare_inputs {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set untouchable {}
    foreach db_net [[ord::get_db_block] getNets] {
        if {[$db_net isDoNotTouch]} {
            lappend untouchable [string map {\\ {}} [$db_net getName]]
        }
    }
    set buffered 0
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $clock_ports} {
            continue
        }
        set net [get_nets -quiet -of_objects $port]
        if {$net eq ""} {
            continue
        }

        # Leave a net that a later step buffers, such as the pulse sync's
        if {[string map {\\ {}} [get_full_name $net]] in $untouchable} {
            continue
        }
        set bare 0
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {![string match sg13g2_buf_* $master] && ![string match sg13g2_antenna* $master]} {
                set bare 1
            }
        }
        if {$bare} {
            insert_buffer -net $net -buffer_cell sg13g2_buf_2 -buffer_name port_buffer -net_name port_buffer
            puts "port_buffers: $name buffered again"
            incr buffered
        }
    }
    puts "port_buffers: $buffered input ports buffered again"
}

# Output port buffers

# Drive every output port from a buffer in the rows next to its pin
# An output left to repair leaves through whatever cell stands beside its register, and the wire from
# there to the pin belongs to the port's own net. A timing view counts only the driver's delay into the
# port's load and leaves that wire out, so a long one makes the view optimistic. Each output gets one
# buffer that drives the pin alone, placed next to it, and the net from the register to the buffer is an
# inner net that the following repair steps buffer and size like any other. The buffer and its port net
# are kept from repair, so that no later step moves the drive away from the pin.
#
# The buffer is the smallest of the kit's buffers whose slow-corner transition into the constraints' port
# load, over the short wire to the pin, is at most output_slew_target, taken with a repaired net's slew at
# its input. The ports are found by query.
set ::output_slew_target 0.12
set ::output_input_slew 0.3
set ::output_buffer_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

proc output_port_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc buffer_outputs_at_pins {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set buffered {}
    set skipped 0
    foreach port [all_outputs] {
        set name [get_full_name $port]
        if {$name in $clock_ports} {
            continue
        }
        set bterm [$block findBTerm $name]
        set net [$bterm getNet]
        if {$bterm eq "NULL" || $net eq "NULL"} {
            error "port_buffers: output $name has no net"
        }
        set driver [output_port_driver $net]
        if {$driver eq ""} {
            error "port_buffers: output $name has no driving cell"
        }
        set driver_master [[$driver getInst] getMaster]
        if {[string match sg13g2_tie* [$driver_master getName]]} {
            puts "port_buffers: $name is tied by [[$driver getInst] getName] and left unbuffered"
            incr skipped
            continue
        }

        # Take the port's buffer where it drives the pin alone, and add one otherwise
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {[string match sg13g2_buf_* [$driver_master getName]] && $loads == 1} {
            set inst [$driver getInst]
        } else {
            set index [llength $buffered]
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "output_drive_$index"]
            set pin_net [odb::dbNet_create $block "output_drive_net_$index"]
            $pin_net setSigType SIGNAL
            $bterm disconnect
            $bterm connect $pin_net
            [$inst findITerm A] connect $net
            [$inst findITerm X] connect $pin_net
            set net $pin_net
        }

        # Stand it in the row next to the pin
        set pin_box [$bterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set master [$inst getMaster]
        set x [expr {min(max($pin_x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($pin_y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend buffered [list $name $inst $net]
    }
    global_connect

    # Size each buffer for the port's load
    estimate_parasitics -placement
    set sizes {}
    foreach entry $buffered {
        lassign $entry name inst net
        set cell_name [$inst getName]
        # The register's net is still unrepaired here, so the input takes a fixed slew
        if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
            foreach corner $::env(CORNERS) {
                set_assigned_transition -corner $corner $::output_input_slew [get_pins $cell_name/A]
            }
        } else {
            set_assigned_transition $::output_input_slew [get_pins $cell_name/A]
        }
        foreach cell $::output_buffer_cells {
            replace_cell [get_cells $cell_name] [get_lib_cells */$cell]
            set slew [get_property [get_pins $cell_name/X] slew_max]
            if {$slew <= $::output_slew_target} {
                break
            }
        }
        if {$slew > $::output_slew_target} {
            puts [format "port_buffers: %s reaches %.3f ns with %s, beyond %.3f ns" $name $slew $cell $::output_slew_target]
        }
        dict incr sizes $cell
        $inst setDoNotTouch 1
        $net setDoNotTouch 1
    }
    puts "port_buffers: [llength $buffered] outputs driven from their pins ([join [lmap {cell count} $sizes {set _ "$count $cell"}] {, }]), $skipped tied"
}

# Hold the output buffers where the first legalization put them
# Each later stage legalizes its new tree and repair cells among the placed ones, and at the top the
# eight scan_out buffers, whose pins stand within 7 um of each other, drifted from 22 um to 100 um from
# their pins over three stages. Once legal, the buffers stay.
proc hold_output_buffers {} {
    set block [ord::get_db_block]
    set held 0
    foreach port [all_outputs] {
        set bterm [$block findBTerm [get_full_name $port]]
        set net [$bterm getNet]
        if {$net eq "NULL" || ![$net isDoNotTouch]} {
            continue
        }
        set driver [output_port_driver $net]
        if {$driver eq ""} {
            continue
        }
        set inst [$driver getInst]
        if {[$inst isDoNotTouch] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            $inst setPlacementStatus FIRM
            incr held
        }
    }
    puts "port_buffers: $held output buffers held in place"
}
