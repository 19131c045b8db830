# Flat timing across the hierarchy

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set latency_limit $::env(LATENCY_LIMIT)
set skew_limit $::env(SKEW_LIMIT)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
puts "flat_timing: $mode mode at the $corner corner"

# Read the cells, the slice's netlist and the top's, keeping the slices whole
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier xcor_top

# Read the parasitics of each level
# Each copy of the slice gets the slice's own extraction under its instance name.
foreach spef [list $::env(TOP_SPEF) $::env(SLICE_SPEF)] {
    if {![file exists $spef]} {
        error "flat_timing: no parasitics in $spef"
    }
}
read_spef $::env(TOP_SPEF)
foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
}

# Add each slice's clk_acc
# The slice's clock gate passes every second core edge in functional mode. In shift mode it passes
# every edge, and scan_clk runs through it. This runs while the top's constraints are read, with the
# full cell search renamed.
proc add_slice_clocks {slices} {
    set acc_pins {}
    foreach slice $slices {
        set gate [flat_get_cells -filter "ref_name == sg13g2_slgcp_1" $slice/*]
        if {[llength $gate] != 1} {
            error "flat_timing: expected one clock gate in $slice, found [llength $gate]"
        }
        lappend acc_pins [get_pins -of_objects $gate -filter "direction == output"]
    }
    create_generated_clock -name clk_acc -source [get_ports clk_core] -master_clock clk_core \
        -edges {1 2 5} $acc_pins
    set_clock_uncertainty -setup 0.34 [get_clocks clk_acc]
    set_clock_uncertainty -hold 0.05 [get_clocks clk_acc]
    puts "flat_timing: clk_acc on [llength $acc_pins] slice clock gates"
}

# Read the top's constraints
# Their search for the clk_smp gate is hierarchical, and in the flat design it would also find the four
# slices' clk_acc gates, so it is held to the top level while the file is read. The port budgets count
# from the registers' mean clock arrival, measured once the file reads the sign-off helper, so clk_acc
# is added right after that helper. Added later, it would take its registers from clk_core, and a budget
# could refer to a pin that clk_core no longer reaches.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
rename get_cells flat_get_cells
proc get_cells {args} {
    set cells {}
    foreach cell [flat_get_cells {*}$args] {
        if {![string match */* [get_full_name $cell]]} {
            lappend cells $cell
        }
    }
    return $cells
}
rename source flat_source
proc source {file args} {
    set result [uplevel 1 [list flat_source $file {*}$args]]
    if {[file tail $file] eq "sdc.tcl" && $::mode eq "func"} {
        add_slice_clocks $::slices
    }
    return $result
}
source $::env(SDC_FILE)
rename source {}
rename flat_source source
rename get_cells {}
rename flat_get_cells get_cells
set_propagated_clock [all_clocks]

# Damage the design for a test of this check
if {[info exists ::env(MUTATION)] && $::env(MUTATION) ne ""} {
    puts "flat_timing: applying $::env(MUTATION)"
    source $::env(MUTATION)
}

set failures 0
set report [open $::env(REPORT_FILE) w]
puts $report "flat timing, $mode mode, $corner corner"

# Count a finding over its limit
proc verdict {failed} {
    if {$failed} {
        incr ::failures
        return "FAIL"
    }
    return "ok"
}

# Report the worst slack of each clock pair
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach launch $clocks {
    foreach capture $clocks {
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
            if {[llength $paths] == 0} {
                continue
            }

            # Take the worst path of all groups, because recovery paths form a group of their own
            set path [lindex $paths 0]
            foreach other $paths {
                if {[get_property $other slack] < [get_property $path slack]} {
                    set path $other
                }
            }
            set slack [get_property $path slack]
            set line [format "%-5s %-8s -> %-8s %8.3f ns  %s -> %s" $check $launch $capture $slack \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            puts $report $line
            puts [format "flat_timing: %s %s" $line [verdict [expr {$slack < 0}]]]
        }
    }
}

# Measure insertion delay at every clock pin
# The arrival is the late one, counted from the clk_core port, so it is the whole insertion delay,
# clock gates and the slices' own trees included. A master clock is also traced through an open gate,
# so each pin counts only under the clock that reaches it last in the chain of gates.
if {$mode eq "func"} {
    set arrival [dict create]
    set clock_of [dict create]
    set claimed [dict create]
    foreach clock {clk_acc clk_smp clk_core} {
        set pins {}
        foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
            set name [get_full_name $pin]
            if {![dict exists $claimed $name]} {
                dict set claimed $name 1
                lappend pins $pin
            }
        }
        set lowest 1e9
        set highest -1e9
        set unclocked 0
        foreach pin $pins {
            set name [get_full_name $pin]
            set time [get_property $pin arrival_max_rise]
            if {$time eq ""} {
                incr unclocked
                continue
            }
            dict set arrival $name $time
            dict set clock_of [get_full_name [get_cells -of_objects $pin]] $clock
            if {$time < $lowest} {
                set lowest $time
                set first $name
            }
            if {$time > $highest} {
                set highest $time
                set last $name
            }
        }
        # Fail a clock that reaches no pin, or pins with no arrival, which would read as no skew
        if {$highest < $lowest || $unclocked > 0} {
            puts [format "flat_timing: %-8s %d clock pins, %d without an arrival %s" $clock [llength $pins] \
                $unclocked [verdict 1]]
            continue
        }
        set skew [expr {$highest - $lowest}]
        puts $report [format "insertion %-8s %5d clock pins %.3f (%s) to %.3f ns (%s)" $clock [llength $pins] \
            $lowest $first $highest $last]
        puts [format "flat_timing: %-8s %5d clock pins, insertion delay %.3f to %.3f ns (limit %.1f) %s" \
            $clock [llength $pins] $lowest $highest $latency_limit [verdict [expr {$highest > $latency_limit}]]]
        puts [format "flat_timing: %-8s skew %.3f ns (limit %.1f) %s" $clock $skew $skew_limit \
            [verdict [expr {$skew > $skew_limit}]]]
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

    # Pair the registers that exchange data across each slice's edge
    # Each data pin of a slice is traced to the registers that launch into it and those that capture
    # from it. Reset, test and scan pins are left out, because they are static or retimed.
    set pairs 0
    set worst 0.0
    set worst_pair ""
    foreach slice $slices {
        foreach pin [get_pins $slice/*] {
            set port [get_name $pin]
            if {[regexp {^(clk_core|rst_n|test_mode|scan_)} $port]} {
                continue
            }
            set launchers {}
            foreach start [get_fanin -to $pin -startpoints_only -flat] {
                set inst [get_cells -quiet -of_objects $start]
                if {$inst ne "" && [dict exists $clock_of [get_full_name $inst]]} {
                    lappend launchers [clock_pin $inst]
                }
            }
            set capturers {}
            foreach end [get_fanout -from $pin -endpoints_only -flat] {
                set inst [get_cells -quiet -of_objects $end]
                if {$inst ne "" && [dict exists $clock_of [get_full_name $inst]]} {
                    lappend capturers [clock_pin $inst]
                }
            }
            foreach launch_pin [lsort -unique $launchers] {
                foreach capture_pin [lsort -unique $capturers] {
                    if {![dict exists $arrival $launch_pin] || ![dict exists $arrival $capture_pin]} {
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
    }
    puts $report [format "crossing %d register pairs, skew %.3f ns, %s" $pairs $worst $worst_pair]
    puts [format "flat_timing: slice edges, %d register pairs, skew %.3f ns (limit %.1f) %s" $pairs $worst \
        $skew_limit [verdict [expr {$worst > $skew_limit || $pairs == 0}]]]
    puts "flat_timing: worst pair across a slice edge $worst_pair"
}

# Report the worst paths
close $report
report_checks -path_delay max -group_path_count 3 -digits 3 >> $::env(REPORT_FILE)
report_checks -path_delay min -group_path_count 3 -digits 3 >> $::env(REPORT_FILE)

# Report the verdict
if {$failures > 0} {
    puts "flat_timing: FAILED with $failures findings ($mode, $corner)"
    exit 1
}
puts "flat_timing: PASSED ($mode, $corner)"
