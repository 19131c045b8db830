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
# The slice's clk_acc gate passes every second core edge in functional mode. In shift mode it passes
# every edge, and scan_clk runs through it. This runs while the top's constraints are read, with the
# full cell search renamed.
proc add_slice_clocks {slices} {
    set acc_pins {}
    foreach slice $slices {
        set gate [flat_get_cells -filter "ref_name == sg13g2_slgcp_1" $slice/u_acc_gate*]
        if {[llength $gate] != 1} {
            error "flat_timing: expected one clk_acc gate in $slice, found [llength $gate]"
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
# from the registers' mean clock arrival, measured once the file reads sign-off's clock-arrival script,
# so clk_acc is added right after that script. Added later, it would take its registers from clk_core, and a budget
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
# Each path group gives its own worst path. Recovery and removal are reported under their own names
# rather than as setup and hold.
set pairs_file [open $::env(PAIRS_FILE) w]
puts $pairs_file "mode,corner,check,launch,capture,slack_ns,startpoint,endpoint"
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach launch $clocks {
    foreach capture $clocks {
        set worst [dict create]
        foreach {delay check} {max setup min hold} {
            foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                    -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
                set role [$path check_role]
                set kind [expr {$role in {recovery removal} ? $role : $check}]
                if {![dict exists $worst $kind]
                        || [get_property $path slack] < [get_property [dict get $worst $kind] slack]} {
                    dict set worst $kind $path
                }
            }
        }
        if {[dict size $worst] == 0} {
            puts $report [format "no paths %-8s -> %s" $launch $capture]
            foreach kind {setup hold} {
                puts $pairs_file [join [list $mode $corner $kind $launch $capture none {} {}] ","]
            }
            puts [format "flat_timing: no paths %-8s -> %s" $launch $capture]
            continue
        }
        foreach kind {setup hold recovery removal} {
            if {![dict exists $worst $kind]} {
                continue
            }
            set path [dict get $worst $kind]
            set slack [get_property $path slack]
            set start [get_full_name [get_property $path startpoint]]
            set end [get_full_name [get_property $path endpoint]]
            set line [format "%-8s %-8s -> %-8s %8.3f ns  %s -> %s" $kind $launch $capture $slack $start $end]
            puts $report $line
            puts $pairs_file [join [list $mode $corner $kind $launch $capture [format %.3f $slack] $start $end] ","]
            puts [format "flat_timing: %s %s" $line [verdict [expr {$slack < 0}]]]
        }
    }
}
close $pairs_file

# Report the clock gates' enables
# A gate's enable is checked against the gate's own clock, which arrives before the registers' clock by
# the branch below the gate, so its setup and hold are reported apart from the register paths.
set gate_pins {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]] {
    if {[get_property $pin lib_pin_name] eq "GATE"} {
        lappend gate_pins $pin
    }
}
if {[llength $gate_pins] == 0} {
    puts [format "flat_timing: no clock gate enables found %s" [verdict 1]]
} else {
    foreach {delay check} {max setup min hold} {
        set paths [find_timing_paths -to $gate_pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths] == 0} {
            puts [format "flat_timing: %-8s clock gate enables, %d pins, no timed path %s" $check \
                [llength $gate_pins] [verdict 1]]
            continue
        }
        set worst [lindex $paths 0]
        foreach path $paths {
            if {[get_property $path slack] < [get_property $worst slack]} {
                set worst $path
            }
        }
        set slack [get_property $worst slack]
        set end [get_full_name [get_property $worst endpoint]]
        puts $report [format "%-8s clock gate enables %8.3f ns  %s" $check $slack $end]
        puts [format "flat_timing: %-8s clock gate enables, %d pins, %8.3f ns  %s %s" $check [llength $gate_pins] \
            $slack $end [verdict [expr {$slack < 0}]]]
    }
}

# Judge the pulse-sync window's ends
# The constraints widen the window at each end, so an end is that widening plus the slack beyond it.
# Each end is held to the window limit, whatever widening the constraints give.
if {$mode eq "func"} {
    if {![info exists ::sync_late] || ![info exists ::sync_early]} {
        error "flat_timing: the constraints set no smp_sync widening"
    }
    set window_limit $::env(SYNC_WINDOW_LIMIT)
    set window_ends {}
    set window_failed 0
    foreach {delay widening} [list max $::sync_late min $::sync_early] {
        set path [lindex [find_timing_paths -from [get_ports smp_sync] -path_delay $delay] 0]
        if {$path eq ""} {
            puts [format "flat_timing: smp_sync has no timed path %s" [verdict 1]]
            lappend window_ends -1.0
            set window_failed 1
            continue
        }
        set window_end [expr {[get_property $path slack] + $widening}]
        lappend window_ends $window_end
        if {$window_end < $window_limit} {
            set window_failed 1
        }
    }
    set window_line [format "smp_sync window ends, late %.3f ns, early %.3f ns, at least %.3f ns" \
        {*}$window_ends $window_limit]
    set window_verdict [verdict $window_failed]
    puts $report "$window_line $window_verdict"
    puts "flat_timing: $window_line $window_verdict"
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

    # Collect the clock pins of a register
    proc clock_pins {inst} {
        set pins {}
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin is_register_clock]} {
                lappend pins [get_full_name $pin]
            }
        }
        return $pins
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
                    lappend launchers [lindex [clock_pins $inst] 0]
                }
            }
            set capturers {}
            foreach end [get_fanout -from $pin -endpoints_only -flat] {
                set inst [get_cells -quiet -of_objects $end]
                if {$inst ne "" && [dict exists $clock_of [get_full_name $inst]]} {
                    lappend capturers [lindex [clock_pins $inst] 0]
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
    puts $report [format "slice edges %d register pairs, skew %.3f ns, %s" $pairs $worst $worst_pair]
    puts [format "flat_timing: slice edges, %d register pairs, skew %.3f ns (limit %.1f) %s" $pairs $worst \
        $skew_limit [verdict [expr {$worst > $skew_limit || $pairs == 0}]]]
    puts "flat_timing: worst pair across a slice edge $worst_pair"

    # Pair the registers that cross between clk_core, clk_acc and clk_smp
    # Every crossing has a clk_acc or clk_smp register at one end, so only those registers are traced, back
    # from their inputs and on from their outputs. The skew of a pair is the difference of the late clock
    # arrivals at its two clock pins, as in the insertion delays above. A reset release counts like data.
    # Scan data pins and the lockup latches between scan segments carry nothing in functional mode and are
    # left out.
    set lockups [dict create]
    foreach latch [all_registers -level_sensitive -cells] {
        set scan_only 1
        foreach output [get_pins -of_objects $latch -filter "direction == output"] {
            foreach end [get_fanout -from $output -endpoints_only -flat] {
                if {[get_cells -quiet -of_objects $end] ne "" && [get_name $end] ne "SCD"} {
                    set scan_only 0
                }
            }
        }
        if {$scan_only} {
            dict set lockups [get_full_name $latch] 1
        }
    }
    puts $report "crossings leave out [dict size $lockups] lockup latches"

    # Note a pair if the register at the far end runs on another clock
    # The capture pin decides whether the pair carries data or a reset release.
    proc note_crossing {near far_pin capture_pin near_captures} {
        set far [get_cells -quiet -of_objects $far_pin]
        if {$far eq ""} {
            return
        }
        set near_name [get_full_name $near]
        set far_name [get_full_name $far]
        if {$far_name eq $near_name || [dict exists $::lockups $far_name] || ![dict exists $::clock_of $far_name]} {
            return
        }
        set near_clock [dict get $::clock_of $near_name]
        set far_clock [dict get $::clock_of $far_name]
        if {$near_clock eq $far_clock} {
            return
        }
        set kind [expr {[get_name $capture_pin] eq "RESET_B" ? "reset" : "data"}]
        if {$near_captures} {
            set launch_pins [list [get_full_name $far_pin]]
            set capture_pins [clock_pins $near]
            set clocks "$far_clock $near_clock"
        } else {
            set launch_pins [clock_pins $near]
            set capture_pins [clock_pins $far]
            set clocks "$near_clock $far_clock"
        }
        foreach launch_pin $launch_pins {
            foreach capture_pin $capture_pins {
                dict set ::crossings $clocks "$launch_pin $capture_pin" $kind
            }
        }
    }

    # Trace each clk_acc and clk_smp register
    set crossings [dict create]
    foreach clock {clk_acc clk_smp} {
        foreach inst [all_registers -cells -clock [get_clocks $clock]] {
            set name [get_full_name $inst]
            if {![dict exists $clock_of $name] || [dict get $clock_of $name] ne $clock
                    || [dict exists $lockups $name]} {
                continue
            }
            foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
                if {[get_property $pin is_register_clock] || [get_name $pin] in {SCD SCE}} {
                    continue
                }
                foreach start [get_fanin -to $pin -startpoints_only -flat] {
                    if {[get_property $start is_register_clock]} {
                        note_crossing $inst $start $pin 1
                    }
                }
            }
            foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
                foreach end [get_fanout -from $pin -endpoints_only -flat] {
                    if {[get_name $end] ni {SCD SCE}} {
                        note_crossing $inst $end $end 0
                    }
                }
            }
        }
    }

    # Report the worst pair of each clock pair, in each direction
    # Every slice and the top cross both ways between the core clock and each divided clock, so a direction
    # without a pair means the trace went wrong. clk_acc and clk_smp need not meet.
    set crossing_file [open $::env(CROSSINGS_FILE) w]
    puts $crossing_file "launch_clock,capture_clock,kind,skew_ns,launch_pin,launch_ns,capture_pin,capture_ns"
    foreach clocks {{clk_core clk_acc} {clk_acc clk_core} {clk_core clk_smp} {clk_smp clk_core} {clk_acc clk_smp}
            {clk_smp clk_acc}} {
        lassign $clocks launch capture
        set ranked {}
        set unmeasured 0
        set unit_pairs [dict create]
        set unit_skew [dict create]
        if {[dict exists $crossings $clocks]} {
            dict for {pair kind} [dict get $crossings $clocks] {
                lassign $pair launch_pin capture_pin
                if {![dict exists $arrival $launch_pin] || ![dict exists $arrival $capture_pin]} {
                    incr unmeasured
                    continue
                }
                set launch_time [dict get $arrival $launch_pin]
                set capture_time [dict get $arrival $capture_pin]
                set skew [expr {abs($capture_time - $launch_time)}]
                lappend ranked [list $skew $kind $launch_pin $launch_time $capture_pin $capture_time]
                puts $crossing_file [join [list $launch $capture $kind [format %.3f $skew] $launch_pin \
                    [format %.3f $launch_time] $capture_pin [format %.3f $capture_time]] ","]
                regexp {^[^./]+} $launch_pin launch_unit
                regexp {^[^./]+} $capture_pin capture_unit
                set unit "$launch_unit -> $capture_unit ($kind)"
                dict incr unit_pairs $unit
                if {![dict exists $unit_skew $unit] || $skew > [dict get $unit_skew $unit]} {
                    dict set unit_skew $unit $skew
                }
            }
        }
        set ranked [lsort -real -decreasing -index 0 $ranked]
        set pairs [llength $ranked]

        # Fail a direction with pairs whose clock pins have no arrival, or a core direction with no pair at all
        if {$unmeasured > 0 || ($pairs == 0 && "clk_core" in $clocks)} {
            puts [format "flat_timing: crossing %-8s -> %-8s %d register pairs, %d without an arrival %s" \
                $launch $capture $pairs $unmeasured [verdict 1]]
            continue
        }
        if {$pairs == 0} {
            puts [format "flat_timing: crossing %-8s -> %-8s no register pairs" $launch $capture]
            continue
        }

        # Summarize by unit, and list the worst pairs
        dict for {unit count} $unit_pairs {
            puts $report [format "crossing %-8s -> %-8s %-48s %5d pairs, skew up to %.3f ns" $launch $capture \
                $unit $count [dict get $unit_skew $unit]]
        }
        foreach entry [lrange $ranked 0 9] {
            puts $report [format "crossing %-8s -> %-8s skew %.3f ns (%s)  %s at %.3f -> %s at %.3f" $launch \
                $capture {*}$entry]
        }
        lassign [lindex $ranked 0] skew kind launch_pin launch_time capture_pin capture_time
        set data [lsearch -inline -index 1 $ranked data]
        puts [format "flat_timing: crossing %-8s -> %-8s %5d register pairs, skew %.3f ns (limit %.1f) %s" \
            $launch $capture $pairs $skew $skew_limit [verdict [expr {$skew > $skew_limit}]]]
        puts [format "flat_timing: worst crossing %s -> %s (%s) %s at %.3f ns -> %s at %.3f ns" $launch $capture \
            $kind $launch_pin $launch_time $capture_pin $capture_time]
        if {$kind ne "data" && $data ne ""} {
            puts [format "flat_timing: worst data crossing %s -> %s skew %.3f ns, %s at %.3f ns -> %s at %.3f ns" \
                $launch $capture [lindex $data 0] {*}[lrange $data 2 end]]
        }
    }
    close $crossing_file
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
