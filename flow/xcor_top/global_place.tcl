# Top global placement hook

# Global placement moves the beam copies again, so they are put back beside the slices' pins after it.
# Each output is then driven from its pin, ahead of the repair that follows placement.
source [file join [file dirname [info script]] beam_copies.tcl]
source [file join [file dirname [info script]] .. port_buffers.tcl]
buffer_outputs_at_pins
