# After the clock tree

# Read the constraints again
# Port budgets count from the registers' mean clock arrival, which is known only once the tree is built.
set ::clock_tree_built 1
source $::env(TOP_SDC)

# Time scan_en from the clock edge
# Both sign-off modes hold scan_en constant. With half a core period taken outside, its tree across the
# die to 3,000 scan flops and into the four slices led every repair, and functional paths were left
# about 1 ns short.
set_input_delay -clock clk_core 0.0 [get_ports scan_en]

# Repair timing in three passes, each legalized
# One pass leaves the reset release from the synchronizer up to 2.5 ns short, on long chains of buffers
# across the die. A pass that starts from a legal placement with fresh estimates rebuilds more of them.
foreach pass {1 2 3} {
    repair_timing_helper
    detailed_placement
    estimate_parasitics -placement
}
