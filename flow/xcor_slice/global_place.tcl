# Slice global placement hook

# Drive each output from its pin, ahead of the repair that follows placement
source [file join [file dirname [info script]] .. port_buffers.tcl]
buffer_outputs_at_pins

# Build the reset tree
source [file join [file dirname [info script]] .. reset_tree.tcl]
build_reset_trees

# Add the spare groups
source [file join [file dirname [info script]] .. spares.tcl]
place_spare_groups $::env(SPARE_GROUPS)
