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

# Drive the pulse-sync capture straight from its pin
# The capture flop stands beside the pin, and its window has only about 0.08 ns to spare at the slow
# corner once the constraints keep 0.2 ns for the neighbor's clock at each end. The input buffer would
# spend 0.1 ns of it on the setup side, so it is taken out, and the net is kept from repairs that would
# add delay for the hold margin. The ECO's last step puts back the one cell that centres the window on
# the routed wires.
set sync_loads [get_pins -of_objects [get_nets smp_sync] -filter "direction == input"]
if {[llength $sync_loads] != 1} {
    error "post_cts.tcl: smp_sync has [llength $sync_loads] loads"
}
set sync_buffer [get_cells -of_objects $sync_loads]
set sync_buffer_name [get_full_name $sync_buffer]
if {$sync_buffer_name ne "" && [string match sg13g2_buf_* [get_property $sync_buffer ref_name]]} {
    remove_buffers $sync_buffer_name
    puts "post_cts.tcl: removed $sync_buffer_name between smp_sync and its capture flop"
}
set sync_end [get_pins -of_objects [get_nets smp_sync] -filter "direction == input"]
if {![string match *sync_capture*/D [get_full_name $sync_end]]} {
    error "post_cts.tcl: smp_sync reaches [get_full_name $sync_end], not the capture flop"
}
set_dont_touch [get_nets smp_sync]

# Repair timing in three passes, each legalized
# One pass leaves the reset release from the synchronizer up to 2.5 ns short, on long chains of buffers
# across the die. A pass that starts from a legal placement with fresh estimates rebuilds more of them.
foreach pass {1 2 3} {
    repair_timing_helper
    detailed_placement
    estimate_parasitics -placement
}
