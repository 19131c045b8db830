# Abstract and timing views of a level

# Each corner is written in a session of its own, because with several corners loaded every model takes
# the slow corner's clock-to-output and the next level up no longer sees its hold misses.
set level $::env(LEVEL)
set corner $::env(VIEW_CORNER)
set database $::env(DB_FILE)
set views $::env(VIEWS_DIR)
file mkdir $views

# Name the view after its mode
# The constraints read SIGNOFF_MODE themselves. Without it they give the functional clocks with scan_en
# free, and that view keeps the plain name that the top's layout reads.
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : ""}]
set view [expr {$mode eq "" ? "${level}_$corner" : "${level}_${mode}_$corner"}]
puts "block_views: $view from [file tail $database]"

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $database
set block_name [[ord::get_db_block] getName]
if {$block_name ne $level} {
    error "block_views: [file tail $database] holds $block_name, not $level"
}

# Read or estimate the parasitics
# They come ahead of the constraints, because the port budgets take their reference pin from the clock
# arrivals.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    if {![file exists $::env(SPEF_FILE)]} {
        error "block_views: no parasitics in $::env(SPEF_FILE)"
    }
    read_spef $::env(SPEF_FILE)
} else {
    estimate_parasitics -placement
}

# Read the constraints
# The views' SDC has no driving cell on the inputs, or the model would count it into every arc. Once the
# tree is built, the port budgets follow the registers' mean clock arrival.
regexp {^(\d)_} [file tail $database] -> stage
set ::clock_tree_built [expr {$stage >= 4}]
read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Write the timing model
# The model would otherwise include the clock's source latency in every arc.
set_clock_latency -source 0 [all_clocks]

# Write the registers' number and mean clock latency of each clock
# The level above counts them into the mean clock arrival that its port budgets refer to.
if {$::clock_tree_built} {
    set counted {}
    foreach clock [all_clocks] {
        set found [::clock_arrival::sinks $clock]
        if {[dict size $found] == 0} {
            continue
        }
        set pins [lindex $found 1]
        set latency [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
        lappend counted [get_name $clock] [list registers [dict size $pins] latency [format %.6f $latency]]
        puts [format "block_views: %s %d registers, mean clock latency %.3f ns" [get_name $clock] [dict size $pins] $latency]
    }
    if {[llength $counted] == 0} {
        error "block_views: no clock reaches a register"
    }
    set file [open $views/$view.clock w]
    puts $file "# Registers of each clock and their mean clock latency in ns, written by flow/block_views.tcl"
    puts $file "set ::slice_clock_latency {$counted}"
    close $file
}

write_timing_model -library_name $view $views/$view.lib
puts "block_views: wrote $views/$view.lib"

# Write the abstract once
# Supply pins are the level's TopMetal1 straps. Every layer in use is blocked whole, so the level above
# routes no signal over the block.
set lef_file [expr {[info exists ::env(LEF_FILE)] ? $::env(LEF_FILE) : ""}]
if {$lef_file ne ""} {
    write_abstract_lef -bloat_occupied_layers $lef_file

    # Open TopMetal1 over the block
    # Neither level has anything on TopMetal1 but its supply straps, which are pins, and the straps of the
    # level above must lie on them. A blanket obstruction there would cut those straps at the block's edge.
    set file [open $lef_file]
    set lines [split [read $file] "\n"]
    close $file
    set kept {}
    set in_obstruction 0
    set skipping 0
    foreach line $lines {
        set word [lindex $line 0]
        if {$word eq "OBS"} {
            set in_obstruction 1
        } elseif {$in_obstruction && $word eq "END"} {
            set in_obstruction 0
            set skipping 0
        } elseif {$in_obstruction && $word eq "LAYER"} {
            set skipping [expr {[lindex $line 1] eq "TopMetal1"}]
        }
        if {!$skipping} {
            lappend kept $line
        }
    }
    set file [open $lef_file w]
    puts -nonewline $file [join $kept "\n"]
    close $file
    puts "block_views: wrote $lef_file"
}
