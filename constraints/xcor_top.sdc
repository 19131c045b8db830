# Beamformer and correlator top constraints

# Select mode
# Sign-off names the mode (func or shift). Synthesis and layout read the file without one and get the
# functional clocks with scan_en left free, so that scan paths are repaired at the core period.
set mode layout
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift layout}} {
    error "xcor_top.sdc: unknown mode $mode"
}

set core_period 5.714
set scan_period 40.0
set for_views [expr {[info exists ::env(SDC_FOR_VIEWS)] && $::env(SDC_FOR_VIEWS)}]

# Find the clk_smp gate
# The register groups' clock gates use the same cell, and a flat session also sees the slices' gates, so
# the gate is picked by its instance path.
set smp_gate {}
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
    set path [get_full_name $gate]
    if {[string match "*u_clock_gen*u_smp_gate*" $path] && ![string match "*u_slice*" $path]} {
        lappend smp_gate $gate
    }
}
if {[llength $smp_gate] != 1} {
    error "xcor_top.sdc: expected one clk_smp gate, found [llength $smp_gate]"
}
set smp_gate_out [get_pins -of_objects $smp_gate -filter "direction == output"]

# Clocks
if {$mode eq "shift"} {
    create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
    set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
} else {
    create_clock -name clk_core -period $core_period [get_ports clk_core]
    set_clock_uncertainty -setup 0.17 [get_clocks clk_core]
    set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

    # Define clk_smp at the output of the top's clock gate, which passes one core edge in four
    # (enabled in phase 3). It is timed against clk_core at the closest edges, with no exception.
    create_generated_clock -name clk_smp -source [get_ports clk_core] -master_clock clk_core \
        -edges {1 2 9} $smp_gate_out
    set_clock_uncertainty -setup 0.69 [get_clocks clk_smp]
    set_clock_uncertainty -hold 0.05 [get_clocks clk_smp]
}

# Hold the test controls per mode
if {$mode eq "func"} {
    # Functional mode: the clock mux selects clk_core, the reset synchronizer is used and scan is off
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift mode: the mux selects scan_clk, every gate passes every edge, the scan muxes select scan data
    # and the tester holds reset released
    # A timing view leaves scan_en free, so that its arcs time the enable against scan_clk.
    set_case_analysis 1 [get_ports test_mode]
    if {!$for_views} {
        set_case_analysis 1 [get_ports scan_en]
    }
    set_case_analysis 1 [get_ports rst_n]
} else {
    # Hold the clock mux on clk_core during layout, because two clocks on its output stop the tree builder
    set_case_analysis 0 [get_ports test_mode]
}

# Load outputs
set_load 0.01 [all_outputs]

# Drive inputs
# Timing views are written without a driving cell, because the model would count it into every arc.
if {!$for_views} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# Reference register of a port budget
# Sign-off takes the mean clock arrival over the top's own registers. Across the hierarchy the slices'
# registers count as well and move that mean later, so where the timing ECO gives their number and
# their clock latency behind the slice's clock pin (::slice_clock_latency), the budget refers to the top
# register nearest the mean of both.
proc budget_edge {clock} {
    if {![info exists ::slice_clock_latency] || ![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return [at_mean_arrival $clock]
    }
    set found [::clock_arrival::sinks $clock]
    if {[dict size $found] != 1} {
        error "xcor_top.sdc: the flat budget reference needs one corner, found [dict size $found]"
    }
    lassign $found corner pins
    set total [tcl::mathop::+ {*}[dict values $pins]]
    set count [dict size $pins]

    # Add each slice's registers at its clock pin's arrival and the latency behind it
    set head "([get_name [lindex [get_clocks $clock] 0]] ^) r "
    set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    # The tester's clock reaches every register of a slice, and clk_core those of its own name
    set groups {}
    dict for {name group} $::slice_clock_latency {
        if {[get_name [lindex [get_clocks $clock] 0]] in [list scan_clk $name]} {
            lappend groups $group
        }
    }
    foreach pin [get_pins u_slice*/clk_core] {
        with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
            continue
        }
        foreach group $groups {
            set registers [dict get $group registers]
            set total [expr {$total + $registers * (($early + $late) / 2 - $rise + [dict get $group latency])}]
            incr count $registers
        }
    }
    set mean [expr {$total / $count}]

    # Pick the top register nearest that mean
    set ranked [lmap {pin time} $pins {list [expr {abs($time - $mean)}] [get_full_name $pin] $pin}]
    set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
    puts [format "xcor_top.sdc: %s budgets refer to %s, %.3f ns from the mean of %d registers across the hierarchy" \
        [get_name [lindex [get_clocks $clock] 0]] [lindex $nearest 1] [lindex $nearest 0] $count]
    dict set ::budget_edges [get_name [lindex [get_clocks $clock] 0]] [list -clock $clock -reference_pin [lindex $nearest 2]]
    return [list -clock $clock -reference_pin [lindex $nearest 2]]
}

if {$mode ne "shift"} {
    # Budget the west and east ports against clk_smp
    set sample_edge [budget_edge clk_smp]
    set core_edge [budget_edge clk_core]

    # West sample bus
    set samples [get_ports {smp_data* smp_valid}]
    set_input_delay {*}$sample_edge -max 10.3 $samples
    set_input_delay {*}$sample_edge -min 0.0 $samples

    # West pulse sync
    # The window is widened by 0.2 ns at both ends for the neighbor's clock, at every corner. The layout
    # centres the capture in its data path, and the clock keeps its skew budget.
    set sync_late 0.2
    set sync_early 0.2
    set_input_delay {*}$sample_edge -max [expr {10.3 + $sync_late}] [get_ports smp_sync]
    set_input_delay {*}$sample_edge -min [expr {6.0 - $sync_early}] [get_ports smp_sync]

    # Capture pulse sync at the second core edge after the neighbor's sample edge. The down-converter
    # launches it one core cycle after that edge, so it settles before the second edge, and the hold check
    # stays at the first core edge so that the capture edge never moves.
    set_multicycle_path -setup 2 -from [get_ports smp_sync]

    # East beam stream
    set beams [get_ports {beam_data* beam_valid beam_phase}]
    set_output_delay {*}$sample_edge -max 9.1 $beams
    set_output_delay {*}$sample_edge -min 0.0 $beams

    # East frame port
    set frames [get_ports {frm_data* frm_valid frm_start frm_end frm_phase}]
    set_output_delay {*}$sample_edge -max 11.4 $frames
    set_output_delay {*}$sample_edge -min 0.0 $frames
    set_input_delay {*}$sample_edge -max 11.4 [get_ports frm_ready]
    set_input_delay {*}$sample_edge -min 0.0 [get_ports frm_ready]

    # Scan ports, unused in functional mode
    # Nothing samples scan_out in functional mode, so it only has to settle within the core period, less
    # a tenth kept outside.
    set_input_delay {*}$core_edge -max [expr {0.5 * $core_period}] [get_ports scan_in*]
    set_input_delay {*}$core_edge -min 0.0 [get_ports scan_in*]
    set_output_delay {*}$core_edge -max [expr {0.1 * $core_period}] [get_ports scan_out*]
    set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]
    if {$mode eq "layout"} {
        set_input_delay {*}$core_edge -max [expr {0.5 * $core_period}] [get_ports scan_en]
        set_input_delay {*}$core_edge -min 0.0 [get_ports scan_en]
    }
} else {
    # Budget every clocked port against the tester's scan_clk
    set tester [budget_edge scan_clk]
    set tester_budget [expr {0.4 * $scan_period}]
    set tested_inputs [get_ports {smp_data* smp_valid smp_sync frm_ready scan_in*}]
    if {$for_views} {
        set tested_inputs [concat $tested_inputs [get_ports scan_en]]
    }
    set tested_outputs [get_ports {beam_data* beam_valid beam_phase frm_data* frm_valid frm_start frm_end frm_phase scan_out*}]
    # Take the tester's inputs as changing from a tenth of the period on
    # The scan flops' data pins keep their hold checks in shift mode, where the tester holds the functional
    # inputs, so they would otherwise need hold repair that costs the pulse-sync capture its setup margin.
    set_input_delay {*}$tester -max $tester_budget $tested_inputs
    set_input_delay {*}$tester -min [expr {0.1 * $scan_period}] $tested_inputs
    set_output_delay {*}$tester -max $tester_budget $tested_outputs
    set_output_delay {*}$tester -min 0.0 $tested_outputs
}

# Register port
# The request passes a two-flop synchronizer, and address, direction and data are held by the handshake
# until four core cycles after the first stage sees the request. Bound each input's delay to its first
# flop instead of timing it against a clock, and check no hold, because the handshake holds the values.
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_max_delay 20.0 -ignore_clock_latency -from $register_inputs
set_false_path -hold -from $register_inputs

# Read data and acknowledge leave clk_core flops and the controller samples them asynchronously. Bound
# their delay from the flop, and check no hold, because read data holds until the request falls and the
# acknowledge rises four core cycles after it.
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_max_delay 20.0 -ignore_clock_latency -to $register_outputs
set_false_path -hold -to $register_outputs

# Register unit's reset into the register file
# No write, address or data reaches the register file in the first three core cycles after the register
# unit leaves reset, and no read data is taken in the first six (the top's register_file_quiet and
# register_read_late). The staged set therefore holds, and the read pipeline refills before it is
# read, whichever of two edges releases a flop. The release has two core cycles to the register file's
# clk_core flops, and its removal check stays at the launching edge.
if {$mode ne "shift"} {
    set register_release [get_cells -hierarchical *u_register_reset*stage2*]
    set sample_flops {}
    foreach cell [all_registers -clock clk_smp -cells] {
        dict set sample_flops [get_full_name $cell] 1
    }
    set register_file_flops {}
    foreach cell [all_registers -clock clk_core -cells] {
        set name [get_full_name $cell]
        if {[string match {u_reg_file[./]*} $name] && ![dict exists $sample_flops $name]} {
            lappend register_file_flops $cell
        }
    }
    if {[llength $register_release] != 1 || [llength $register_file_flops] == 0} {
        error "xcor_top.sdc: expected the register unit's reset synchronizer and the register file's clk_core flops"
    }
    # Two core cycles from the register unit's release into the register file, as checked above
    set_multicycle_path -setup 2 -from $register_release -to $register_file_flops
    set_multicycle_path -hold 1 -from $register_release -to $register_file_flops
}

# Units' resets into the sample clock
# Each unit's reset leaves its own synchronizer on the same core edge. clk_smp runs in reset only while
# the first synchronizer holds, and after release its first edge is the fourth core edge after the units
# leave reset (the clock generator's assertion smp_after_release and the top's units_leave_reset_together,
# and the bench's check of the first clk_smp edge). The release therefore has four core cycles to every
# clk_smp flop and to the active set's clock gate, and its removal check stays at the launching edge.
if {$mode ne "shift"} {
    set unit_reset_flops {}
    foreach cell [get_cells -hierarchical *stage2*] {
        set name [get_full_name $cell]
        if {[regexp {u_(clock|ingest|beam|register|sequence|east)_reset[./]stage2} $name] && ![string match "*u_slice*" $name]} {
            lappend unit_reset_flops $cell
        }
    }
    if {[llength $unit_reset_flops] != 6} {
        error "xcor_top.sdc: expected six unit reset synchronizers, found [llength $unit_reset_flops]"
    }
    # Four core cycles from each unit's reset release to the next clk_smp edge, as proven above
    set_multicycle_path -setup -start 4 -from $unit_reset_flops -to [get_clocks clk_smp]
    # The removal check stays at the launching core edge
    set_multicycle_path -hold -start 3 -from $unit_reset_flops -to [get_clocks clk_smp]
}

# Reset
# rst_n asserts asynchronously and reaches only the reset synchronizer in functional mode. Bound its
# delay to the synchronizer, and check no hold, because its release is retimed there.
if {$mode ne "shift"} {
    set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
}
