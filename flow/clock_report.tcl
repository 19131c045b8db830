# Clock insertion delay and skew

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(DB_FILE)

# Time the functional mode with the tree propagated
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Damage the design for a test of this check
if {[info exists ::env(MUTATION)] && $::env(MUTATION) ne ""} {
    puts "clock_report: applying $::env(MUTATION)"
    source $::env(MUTATION)
}

# Extract a routed database and estimate the others
if {[string match *6_final* $::env(DB_FILE)] || [string match *5_*route* $::env(DB_FILE)]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

set latency_limit $::env(LATENCY_LIMIT)
set skew_limit $::env(SKEW_LIMIT)
set failures 0
set report [open $::env(REPORT_FILE) w]

# Count a finding over its limit
proc verdict {value limit} {
    if {$value > $limit} {
        incr ::failures
        return "FAIL"
    }
    return "ok"
}

# Measure every clock pin of registers, latches and macros
# The arrival is the late one at the slow corner, counted from the clk_core port, so it is the whole
# insertion delay, the clock gate included.
set arrival [dict create]
set clock_of [dict create]
# The master clock is also traced through the open clock gate, so clk_core keeps only the pins that
# clk_acc does not reach.
set acc_pins [dict create]
foreach pin [all_registers -clock_pins -clock [get_clocks clk_acc]] {
    dict set acc_pins [get_full_name $pin] 1
}
foreach clock {clk_acc clk_core} {
    set pins {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        if {$clock eq "clk_acc" || ![dict exists $acc_pins [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    set lowest 1e9
    set highest -1e9
    foreach pin $pins {
        set name [get_full_name $pin]
        set time [get_property $pin arrival_max_rise]
        if {$time eq ""} {
            error "clock_report.tcl: no arrival at $name"
        }
        dict set arrival $name $time
        dict set clock_of [get_name [get_cells -of_objects $pin]] $clock
        set lowest [expr {min($lowest, $time)}]
        set highest [expr {max($highest, $time)}]
        puts $report [format "%-8s %7.3f  %s" $clock $time $name]
    }
    # Fail a clock that reaches no pin, which would otherwise read as no skew at all
    if {[llength $pins] == 0} {
        incr failures
        puts [format "clock_report: %-8s reaches no clock pin FAIL" $clock]
        continue
    }
    set skew [expr {$highest - $lowest}]
    puts [format "clock_report: %-8s %4d clock pins, insertion delay %.3f to %.3f ns (limit %.1f) %s" \
        $clock [llength $pins] $lowest $highest $latency_limit [verdict $highest $latency_limit]]
    puts [format "clock_report: %-8s skew %.3f ns (limit %.1f) %s" $clock $skew $skew_limit [verdict $skew $skew_limit]]
}

# Find the clock pin of an instance
proc clock_pin {inst} {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_register_clock]} {
            return [get_full_name $pin]
        }
    }
    return ""
}

# Pair the flops that cross between clk_core and clk_acc
# Each data pin on one clock is traced back to its launching registers on the other.
set pairs 0
set worst 0.0
set worst_pair ""
foreach {capture launch} {clk_acc clk_core clk_core clk_acc} {
    foreach data_pin [all_registers -data_pins -clock [get_clocks $capture]] {
        set capture_pin [clock_pin [get_cells -of_objects $data_pin]]
        if {$capture_pin eq "" || ![dict exists $arrival $capture_pin]} {
            continue
        }
        set launchers [dict create]
        foreach start [get_fanin -to $data_pin -startpoints_only -flat] {
            set inst [get_cells -quiet -of_objects $start]
            if {$inst eq "" || ![dict exists $clock_of [get_name $inst]]} {
                continue
            }
            if {[dict get $clock_of [get_name $inst]] ne $launch} {
                continue
            }
            dict set launchers [clock_pin $inst] 1
        }
        foreach launch_pin [dict keys $launchers] {
            if {![dict exists $arrival $launch_pin]} {
                continue
            }
            set skew [expr {abs([dict get $arrival $capture_pin] - [dict get $arrival $launch_pin])}]
            incr pairs
            if {$skew > $worst} {
                set worst $skew
                set worst_pair "$launch_pin -> $capture_pin"
            }
        }
    }
}
puts $report "crossing worst [format %.3f $worst] $worst_pair"
close $report
puts [format "clock_report: crossing %d register pairs, skew %.3f ns (limit %.1f) %s" \
    $pairs $worst $skew_limit [verdict $worst $skew_limit]]
if {$pairs == 0} {
    incr failures
    puts "clock_report: no register pair crosses between the clocks FAIL"
}
puts "clock_report: worst crossing pair $worst_pair"

# Report the verdict
if {$failures > 0} {
    puts "clock_report: FAILED with $failures findings"
    exit 1
}
puts "clock_report: PASSED"
