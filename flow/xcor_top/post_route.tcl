# Top timing repair after detailed routing

# Record every net's pins and every cell's place and size
# Timing and electrical misses that remain after routing are repaired on extracted parasitics here, and
# only the nets whose pins changed lose their wires for the router to draw again.
proc net_signatures {block} {
    set signatures [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

set block [ord::get_db_block]
set before [net_signatures $block]

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Repair slew, capacitance and timing
global_route -start_incremental
repair_design
# Only failing paths are worked on: cells are sized up and buffers added, and no other cell changes, so
# that the routed wires of passing paths stay as they are.
repair_timing -setup -setup_margin 0.05 -hold_margin 0.05 -repair_tns 100 -skip_size_down -skip_buffer_removal \
    -skip_gate_cloning -skip_pin_swap -verbose
repair_timing -hold -setup_margin 0.05 -hold_margin 0.05 -verbose
detailed_placement
check_placement -verbose

# Take the wires off every net whose pins changed
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    if {[dict exists $before $name] && [dict get $before $name] eq [lsort $pins]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "post_route: $rerouted nets to route again"
global_route -end_incremental

# Route the changed nets
detailed_route {*}$::all_args
