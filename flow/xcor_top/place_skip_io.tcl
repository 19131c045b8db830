# Top first placement hook

# Move the beam copies before stitching
# The chains are stitched by location, so the copies are first put where they will stay, and their scan
# links then run between neighbours beside each slice.
source [file join [file dirname [info script]] beam_copies.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
