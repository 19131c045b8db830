# Worst slacks of a level under one constraints file

# The session has only the hand-off netlist, Liberty and parasitics, at the slow and fast corners
# together. The source constraints read their mode from SIGNOFF_MODE; a plain file needs nothing.
set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(LIB_FILES_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_FILE_$corner)
}

if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Write the worst slack of some paths, or none
proc worst {corner label side args} {
    set ends [find_timing_paths {*}$args -scenes $corner -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    set slack ""
    foreach end $ends {
        set value [get_property $end slack]
        if {$value ne "" && $value < 1e20 && ($slack eq "" || $value < $slack)} {
            set slack $value
        }
    }
    puts $::report [format "%-6s %-48s %-5s %s" $corner $label [expr {$side eq "max" ? "setup" : "hold"}] \
        [expr {$slack eq "" ? "none" : [format %.4f $slack]}]]
}

set report [open $::env(REPORT_FILE) w]

# Report every clock pair
foreach launch [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    foreach capture [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        foreach side {max min} {
            foreach corner $::corners {
                worst $corner "clocks $launch>$capture" $side -from [get_clocks $launch] -to [get_clocks $capture]
            }
        }
    }
}

# Report every port group
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach direction {input output} {
    set groups {}
    foreach port [get_ports * -filter "direction == $direction"] {
        set name [get_full_name $port]
        if {$name ni $clock_ports} {
            dict lappend groups [regsub {\[\d+\]$} $name ""] $port
        }
    }
    foreach group [lsort [dict keys $groups]] {
        set ports [dict get $groups $group]
        foreach side {max min} {
            foreach corner $corners {
                if {$direction eq "input"} {
                    worst $corner "$direction $group" $side -from $ports
                } else {
                    worst $corner "$direction $group" $side -to $ports
                }
            }
        }
    }
}
close $report
puts "constraint_slacks: wrote $::env(REPORT_FILE)"
