# Placement legality check

# Check cells and macros
# An overlapping or misplaced macro shows here first, because every cell is legalized by now.
check_placement -verbose

# Check supplies again with the cells on their rails
source [file join [file dirname [info script]] check_supplies.tcl]
