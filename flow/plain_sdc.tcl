# Plain constraints of one level and mode

# The session times the mode on the routed layout at the slow and fast corners together, so that each port
# budget refers to the register nearest the mean clock arrival at both. It reads the level's own
# constraints and writes every SDC command that their top level ran, with its objects and figures
# resolved. Commands that the helper procs run inside themselves are left out, and the comment block of
# each command's paragraph in the source goes above it.
set level $::env(LEVEL)
set mode $::env(SIGNOFF_MODE)
set source_file $::env(SDC_FILE)
set corners $::env(CORNERS)

define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(LIB_FILES_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(DB_FILE)
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_FILE_$corner)
}

# Record the constraint commands
namespace eval ::plain_sdc {
    variable calls {}
    variable commands {
        create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
        set_propagated_clock set_clock_groups set_clock_sense set_case_analysis set_disable_timing set_load
        set_driving_cell set_input_transition set_timing_derate set_input_delay set_output_delay
        set_multicycle_path set_false_path set_max_delay set_min_delay set_max_transition
        set_max_capacitance set_max_fanout set_ideal_network set_data_check
    }
}

foreach command $::plain_sdc::commands {
    rename ::$command ::plain_sdc::run_$command
    proc ::$command {args} [string map [list NAME $command] {
        set caller [expr {[info level] > 1 ? [lindex [info level -1] 0] : ""}]
        if {$caller in {"" read_sdc ::read_sdc sta::read_sdc ::sta::read_sdc}} {
            lappend ::plain_sdc::calls [list NAME $args [dict get [info frame -1] cmd]]
        } else {
            puts "plain_sdc: left out NAME from $caller"
        }
        uplevel 1 [list ::plain_sdc::run_NAME {*}$args]
    }]
}

# Read the source constraints
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $source_file
foreach command $::plain_sdc::commands {
    rename ::$command {}
    rename ::plain_sdc::run_$command ::$command
}

# Write an object list as one query
proc ::plain_sdc::query {value} {
    set kinds {Port get_ports Instance get_cells Pin get_pins Clock get_clocks Net get_nets LibertyCell get_lib_cells}
    set names {}
    set kind ""
    foreach handle $value {
        if {![regexp {^_[0-9a-f]+_p_(\w+)$} $handle -> type] || ![dict exists $kinds $type]} {
            return ""
        }
        if {$kind ne "" && $kind ne $type} {
            error "plain_sdc: a list mixes [dict get $kinds $kind] and [dict get $kinds $type]: $value"
        }
        set kind $type
        if {$type eq "Clock"} {
            lappend names [get_name $handle]
        } elseif {$type eq "LibertyCell"} {
            lappend names [get_name [$handle liberty_library]]/[get_name $handle]
        } else {
            lappend names [get_full_name $handle]
        }
    }
    if {$kind eq ""} {
        return ""
    }
    set lines {}
    set line ""
    foreach name [lsort -dictionary $names] {
        if {[string length $line] + [string length $name] > 96} {
            lappend lines $line
            set line ""
        }
        append line [expr {$line eq "" ? "" : " "}] $name
    }
    lappend lines $line
    return "\[[dict get $kinds $kind] {[join $lines " \\\n    "]}\]"
}

# Write one argument
proc ::plain_sdc::word {value} {
    set query [query $value]
    if {$query ne ""} {
        return $query
    }
    if {[string is double -strict $value] && ![regexp {^-[a-z]} $value]} {
        return [format %.6g $value]
    }
    if {[regexp {^-?[A-Za-z_][A-Za-z0-9_]*$} $value]} {
        return $value
    }
    if {$value eq ""} {
        error "plain_sdc: an empty argument, from a query that matched nothing"
    }
    return "{$value}"
}

# Find each command's comment block in the source
set file [open $source_file]
set source_lines [split [read $file] "\n"]
close $file

# Join continued lines as the reader does, and keep the first line of each
set source_text ""
set starts {}
set continued 0
foreach text $source_lines number [lsearch -all $source_lines *] {
    if {$continued} {
        set text [string trimleft $text]
    } else {
        lappend starts [string length $source_text] $number
    }
    set continued [regexp {\\$} $text]
    append source_text [expr {$continued ? "[string range $text 0 end-1] " : "$text\n"}]
}
set offset 0
set written {}
set last_block {}
set last_runs {}
foreach call $::plain_sdc::calls {
    lassign $call command arguments text
    set at [string first $text $source_text $offset]
    if {$at < 0} {
        set at [string first $text $source_text]
    }
    if {$at < 0} {
        error "plain_sdc: '$text' is not in [file tail $source_file]"
    }
    set offset [expr {$at + [string length $text]}]
    foreach {start number} $starts {
        if {$start > $at} {
            break
        }
        set line $number
    }

    # Take the paragraph's first comment block and the last one above the command
    set runs {}
    set run {}
    set index [expr {$line - 1}]
    while {$index >= 0 && [string trim [lindex $source_lines $index]] ne ""} {
        set stripped [string trim [lindex $source_lines $index]]
        if {[string index $stripped 0] eq "#"} {
            set run [linsert $run 0 $stripped]
        } elseif {[llength $run] > 0} {
            set runs [linsert $runs 0 $run]
            set run {}
        }
        incr index -1
    }
    if {[llength $run] > 0} {
        set runs [linsert $runs 0 $run]
    }
    set block [lindex $runs end]

    # Keep only the label above a plain command, and the whole reason above an exception
    if {$command in {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing set_clock_groups}} {
        if {[llength $runs] > 1} {
            set block [concat [lindex $runs 0] $block]
        }
    } elseif {$command ni {set_case_analysis create_generated_clock} && [llength $block] > 1
            && ![string match *. [lindex $block 0]]} {
        set block [lrange $block 0 0]
    }
    if {$block ne $last_block && $runs ne $last_runs && [llength $block] > 0} {
        lappend written "" {*}$block
    }
    set last_block $block
    set last_runs $runs
    lappend written [join [concat $command [lmap argument $arguments {::plain_sdc::word $argument}]] " "]
}

# Propagate every clock on the routed layout
lappend written "" "# Propagate the clocks of the routed layout" \
    "set_propagated_clock [::plain_sdc::word [all_clocks]]"

set file [open $::env(OUT_FILE) w]
puts $file "# $level constraints, $mode mode"
puts $file "# Written by flow/plain_sdc.tcl from [file tail $source_file] on the routed layout, with the port budgets"
puts $file "# resolved at the [join $corners " and "] corners."
puts $file [join $written "\n"]
close $file
puts "plain_sdc: wrote $::env(OUT_FILE) with [llength $::plain_sdc::calls] commands"
