# Late clock into one slice

# Delay the clock buffer that drives u_slice3 by 1 ns
set slice_clock [get_pins u_slice3/clk_core]
set clock_output [get_pins -of_objects [get_nets -of_objects $slice_clock] -filter "direction == output"]
set clock_buffer [get_cells -of_objects $clock_output]
set clock_input [get_pins -of_objects $clock_buffer -filter "direction == input"]
set_assigned_delay -cell -from $clock_input -to $clock_output 1.0
puts "late_slice_clock: [get_full_name $clock_buffer] into u_slice3 now takes 1 ns"
