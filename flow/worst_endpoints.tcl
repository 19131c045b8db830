# Worst setup endpoints of a layout, on the flow's estimate or on the corner extraction

# Writes the worst endpoints at the slow corner in functional mode, one line each, endpoint and slack in
# ns, so that the flow's own figures can be set beside sign-off's on the same layout. PARASITICS is
# global_routing (the platform's figures, and GRT_RC_TCL on top where it is set) or extraction (the
# tech LEF's vias and the slow corner's capacitance, as the ECO and sign-off extract).
source [file join [file dirname [info script]] extract.tcl]

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(DB_FILE)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {$::env(PARASITICS) eq "extraction"} {
    write_corner_spefs $::env(WORK_DIR) slow
    read_spef $::env(WORK_DIR)/slow.spef
} elseif {$::env(PARASITICS) eq "global_routing"} {
    if {[info exists ::env(GRT_RC_TCL)] && $::env(GRT_RC_TCL) ne ""} {
        source $::env(GRT_RC_TCL)
    }
    estimate_parasitics -global_routing
} else {
    error "worst_endpoints: PARASITICS is $::env(PARASITICS), not global_routing or extraction"
}

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
if {[info exists ::env(SLICE_CLOCK_FILE)] && $::env(SLICE_CLOCK_FILE) ne ""} {
    source $::env(SLICE_CLOCK_FILE)
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Worst slack at each register and macro data or reset pin and at each output
set ends {}
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} {
        continue
    }
    lappend ends [list [get_full_name $pin] $slack]
}
if {[llength $ends] == 0} {
    error "worst_endpoints: no timed endpoint"
}
set file [open $::env(REPORT_FILE) w]
foreach item [lrange [lsort -real -index 1 $ends] 0 [expr {$::env(COUNT) - 1}]] {
    puts $file [format "%-90s %8.3f" {*}$item]
}
close $file
puts "worst_endpoints: [llength $ends] endpoints, worst [format %.3f [lindex [lsort -real -index 1 $ends] 0 1]] ns"
