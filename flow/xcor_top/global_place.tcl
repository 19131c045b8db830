# Top global placement hook

# Global placement moves the beam copies again, so they are put back beside the slices' pins after it.
# A gated group's stray registers are brought to the group, and each output is then driven from its pin,
# ahead of the repair that follows placement.
source [file join [file dirname [info script]] beam_copies.tcl]
source [file join [file dirname [info script]] .. clock_gates.tcl]
gather_gated_registers
source [file join [file dirname [info script]] .. port_buffers.tcl]
buffer_outputs_at_pins held

# Build the reset trees
source [file join [file dirname [info script]] .. reset_tree.tcl]
build_reset_trees

# Add the spare groups
source [file join [file dirname [info script]] .. spares.tcl]
place_spare_groups $::env(SPARE_GROUPS)
