# Late enable at one clock gate

# Delay the wire into the enable of the register file's read-path gate by 6 ns
set gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1 && full_name =~ *u_lookup_gate*"]
set enable {}
foreach pin [get_pins -of_objects $gate] {
    if {[get_property $pin lib_pin_name] eq "GATE"} {
        set enable $pin
    }
}
set driver [get_pins -of_objects [get_nets -of_objects $enable] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $enable 6.0
puts "late_gate_enable: [get_full_name $driver] to [get_full_name $enable] now takes 6 ns"
