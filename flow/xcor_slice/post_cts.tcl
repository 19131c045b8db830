# After the clock tree

# Read the constraints again
# Port budgets count from the registers' mean clock arrival, which is known only once the tree is built.
set ::clock_tree_built 1
source $::env(SLICE_SDC)

# Repair timing and legalize
repair_timing_helper
detailed_placement
