# Late clock at one crossing flop

# Delay the clock wire into one read-data flop of u_slice2 by 1 ns
# The flop captures from the clk_acc accumulators of its slice.
set clock_pin [get_pins {u_slice2/rd_data[53]$_DFF_PN0_/CLK}]
set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $clock_pin 1.0
puts "late_crossing_clock: [get_full_name $driver] to [get_full_name $clock_pin] now takes 1 ns"
