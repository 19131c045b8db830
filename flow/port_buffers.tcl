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
