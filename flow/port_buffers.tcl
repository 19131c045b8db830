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

# Rows beside the pins
# With held set, each buffer is put on a legal site of the nearest row that has room beside its pin, and
# held there (FIRM), so that legalization moves the cells around it and not the buffer. Where many pins
# stand close together, the buffers take the rows one after another instead of crowding one spot: left
# to legalization, the top's eight scan_out buffers, whose pins stand within 7 um of each other, ended 41
# to 53 um from them, and held so they end within 13 um. The slice's outputs are spread along its edge
# and end 11 to 30 um from their pins without it.
proc output_sites {block inst pin_x pin_y taken} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set best {}
    set best_distance 1e18
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_y [$box yMin]
        set distance_y [expr {abs($row_y + [$master getHeight] / 2 - $pin_y)}]
        if {$distance_y >= $best_distance} {
            continue
        }
        set site [[$row getSite] getWidth]
        set x [expr {$pin_x - $width / 2}]
        set x [expr {max([$box xMin], min($x, [$box xMax] - $width))}]
        set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
        # Step outward from the pin until the site is free of other held buffers
        foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
            set try [expr {$x + $step * $width}]
            set try [expr {[$box xMin] + (($try - [$box xMin]) / $site) * $site}]
            if {$try < [$box xMin] || $try + $width > [$box xMax]} {
                continue
            }
            set free 1
            foreach used [dict get $taken $row_y] {
                lassign $used left right
                if {$try < $right && $try + $width > $left} {
                    set free 0
                    break
                }
            }
            if {!$free} {
                continue
            }
            set distance [expr {$distance_y + abs($try + $width / 2 - $pin_x)}]
            if {$distance < $best_distance} {
                set best [list $try $row_y $row]
                set best_distance $distance
            }
            break
        }
    }
    return $best
}

proc buffer_outputs_at_pins {{held ""}} {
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
            # The pin's net takes the port's name, and a net that had it is renamed: a netlist that kept
            # the port's name on the inner net would read as that net driving the port, in a loop
            # through the new buffer.
            set index [llength $buffered]
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "output_drive_$index"]
            if {[$net getName] eq [$bterm getName]} {
                $net rename "output_drive_in_$index"
            }
            if {[$block findNet [$bterm getName]] ne "NULL"} {
                error "port_buffers: a net named [$bterm getName] is not the port's"
            }
            set pin_net [odb::dbNet_create $block [$bterm getName]]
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
        lappend buffered [list $name $inst $net $pin_x $pin_y]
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
    # Hold each buffer on a free site of the rows beside its pin
    if {$held eq "held"} {
        set taken [dict create]
        foreach row [$block getRows] {
            dict set taken [[$row getBBox] yMin] {}
        }
        foreach entry $buffered {
            lassign $entry name inst net pin_x pin_y
            set site [output_sites $block $inst $pin_x $pin_y $taken]
            if {$site eq ""} {
                error "port_buffers: no free site beside the pin of $name"
            }
            lassign $site x y row
            # The row's orientation may mirror the cell about its origin, so its box is put on the site
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            set box [$inst getBBox]
            $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
            $inst setPlacementStatus FIRM
            dict lappend taken $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
        }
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
