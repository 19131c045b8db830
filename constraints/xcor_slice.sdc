# Correlator slice constraints

# Select mode
# Sign-off names the mode (func or shift). Synthesis and layout read the file without one and get the
# functional clocks with test_mode and scan_en left free, so that scan paths are repaired at the core period.
set mode layout
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift layout}} {
    error "xcor_slice.sdc: unknown mode $mode"
}

set core_period 5.714
set scan_period 40.0
set for_views [expr {[info exists ::env(SDC_FOR_VIEWS)] && $::env(SDC_FOR_VIEWS)}]

# Share of the core period left to the top for each port path, measured at the slice pin
set top_share 0.6

# Find the clk_acc gate
# The registers' own clock gates use the same cell, so the divider is found by its instance name.
set acc_gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1 && full_name =~ u_acc_gate*"]
if {[llength $acc_gate] != 1} {
    error "xcor_slice.sdc: expected one sg13g2_slgcp_1 for clk_acc, found [llength $acc_gate]"
}
set acc_gate_out [get_pins -of_objects $acc_gate -filter "direction == output"]

# Clock clk_core, or scan_clk on the same port
if {$mode eq "shift"} {
    create_clock -name scan_clk -period $scan_period [get_ports clk_core]
    set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
    set port_clock scan_clk
    set port_period $scan_period
} else {
    create_clock -name clk_core -period $core_period [get_ports clk_core]
    set_clock_uncertainty -setup 0.17 [get_clocks clk_core]
    set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

    # Define clk_acc at the output of the slice's own clock gate, which passes every second core edge
    # (enabled in phases 1 and 3). It is timed against clk_core at the closest edges, with no exception.
    create_generated_clock -name clk_acc -source [get_ports clk_core] -master_clock clk_core \
        -edges {1 2 5} $acc_gate_out
    set_clock_uncertainty -setup 0.34 [get_clocks clk_acc]
    set_clock_uncertainty -hold 0.05 [get_clocks clk_acc]
    set port_clock clk_core
    set port_period $core_period
}

# Hold the test controls per mode
if {$mode eq "func"} {
    # Functional mode: scan and the gate's test enable are off
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift mode: the gates pass every edge, the scan muxes select scan data, and the tester holds reset released
    # A timing view leaves scan_en free, so that its arcs time the enable against the shift clock.
    set_case_analysis 1 [get_ports test_mode]
    if {!$for_views} {
        set_case_analysis 1 [get_ports scan_en]
    }
    set_case_analysis 1 [get_ports rst_n]
}

# Load outputs with the top's wiring
set_load 0.02 [all_outputs]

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

# Budget ports against the mean clock arrival
# Every slice port is registered on clk_core, so the top gets 60% of the core period for its launch
# and wires, and the slice keeps 40% between its pin and its own register.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $port_clock]
set budget [expr {$top_share * $port_period}]

# Beam broadcast, phase, sequencer and configuration
set from_top [get_ports {beam_data* smp_phase* seq_* cfg_*}]
set_input_delay {*}$outside -max $budget $from_top
set_input_delay {*}$outside -min 0.0 $from_top

# Readout port
set read_request [get_ports {rd_valid rd_pair* rd_lag* rd_gate*}]
set_input_delay {*}$outside -max $budget $read_request
set_input_delay {*}$outside -min 0.0 $read_request
set_output_delay {*}$outside -max $budget [get_ports rd_data*]
set_output_delay {*}$outside -min 0.0 [get_ports rd_data*]

# Reset, released by the top's synchronizer on clk_core
if {$mode ne "shift"} {
    set_input_delay {*}$outside -max $budget [get_ports rst_n]
    set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
}

# Scan ports
set_input_delay {*}$outside -max $budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
if {$mode eq "layout"} {
    set_input_delay {*}$outside -max $budget [get_ports {scan_en test_mode}]
    set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift" && $for_views} {
    set_input_delay {*}$outside -max $budget [get_ports scan_en]
    set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
}
