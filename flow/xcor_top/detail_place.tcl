# Top detailed placement hook

# Hold the output buffers where detailed placement has made them legal
source [file join [file dirname [info script]] .. port_buffers.tcl]
hold_output_buffers
