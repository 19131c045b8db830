# Layout timing at one corner

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(DB_FILE)

# Propagate clocks once the tree is built
# The constraints then take port budgets from the registers' mean clock arrival.
set tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
if {$tree_built} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$tree_built} {
    set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Estimate or extract parasitics for the stage
# PARASITICS is placement (the default), global_routing or extraction.
set parasitics placement
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) ne ""} {
    set parasitics $::env(PARASITICS)
}
if {$parasitics eq "extraction"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
} else {
    estimate_parasitics -$parasitics
}

set report [open $::env(REPORT_FILE) w]

# Sum slack by capturing clock
# Data pins of registers and macros, and the reset pins of registers apart, because recovery checks on
# a reset tree are fixed in other ways than data paths.
proc slack_summary {pins} {
    set worst 1e9
    set total 0.0
    set failing 0
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF"} {
            continue
        }
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    return [format "WNS %8.3f ns  TNS %10.3f ns  failing endpoints %d" $worst $total $failing]
}
foreach clock [all_clocks] {
    set data {}
    set resets {}
    foreach pin [all_registers -clock $clock -data_pins] {
        if {[string match */RESET_B [get_full_name $pin]] || [string match */SET_B [get_full_name $pin]]} {
            lappend resets $pin
        } else {
            lappend data $pin
        }
    }
    set name [get_name $clock]
    puts $report [format "clock %-8s setup    %s" $name [slack_summary $data]]
    puts $report [format "clock %-8s recovery %s" $name [slack_summary $resets]]
}

# Report output ports
set worst 1e9
foreach port [all_outputs] {
    set slack [get_property $port slack_max]
    if {$slack ne "" && $slack ne "INF"} {
        set worst [expr {min($worst, $slack)}]
    }
}
puts $report [format "outputs  setup WNS %8.3f ns" $worst]

# Report the design
puts $report [format "design setup WNS %.3f ns  TNS %.3f ns  hold WNS %.3f ns" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
# Report cells and utilization
# Utilization is placed standard-cell area over the core less the macros.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
puts $report "cells $cells"
puts $report [format "utilization %.1f%% (cells %.0f um2, core %.0f um2, macros %.0f um2)" \
    [expr {100.0 * $cell_area / ($core_area - $macro_area)}] $cell_area $core_area $macro_area]
close $report

# Report worst paths of each clock
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 3 >> $::env(REPORT_FILE)
report_checks -path_delay min -group_path_count 2 -digits 3 >> $::env(REPORT_FILE)
report_design_area >> $::env(REPORT_FILE)
puts "report_timing: wrote $::env(REPORT_FILE)"
