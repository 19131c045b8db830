# Reset recovery and removal at one corner

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(DB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Estimate or extract the wires
# PARASITICS is global_routing, extraction, or a SPEF file's path.
if {$::env(PARASITICS) eq "extraction"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
} elseif {[file exists $::env(PARASITICS)]} {
    read_spef $::env(PARASITICS)
} else {
    estimate_parasitics -$::env(PARASITICS)
}

# Sum recovery and removal over every reset pin
set pins {}
foreach pin [all_registers -data_pins] {
    if {[string match */RESET_B [get_full_name $pin]] || [string match */SET_B [get_full_name $pin]]} {
        lappend pins $pin
    }
}
if {[llength $pins] == 0} {
    error "reset_slack: no reset pins"
}
foreach {check property} {recovery slack_max removal slack_min} {
    set worst 1e9
    set failing 0
    set timed 0
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack eq "" || $slack eq "INF"} {
            continue
        }
        incr timed
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            incr failing
        }
    }
    if {$timed == 0} {
        error "reset_slack: no $check check timed"
    }
    puts [format "reset_slack: %-8s worst %7.3f ns over %d of %d pins, %d failing" $check $worst $timed \
        [llength $pins] $failing]
}
