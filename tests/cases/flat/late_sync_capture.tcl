# Late clock at the pulse-sync capture flop

# Delay the clock wire into the flop that captures smp_sync by 0.15 ns
# The early end of the window then loses as much, which is more than release layouts keep above 0.2 ns.
set clock_pin [get_pins {u_clock_gen.sync_capture$_DFF_P_/CLK}]
set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $clock_pin 0.15
puts "late_sync_capture: [get_full_name $driver] to [get_full_name $clock_pin] now takes 0.15 ns"
