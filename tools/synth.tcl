# Synthesis script

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $::env($name)
}

set top [need SYNTH_TOP]
set out [need SYNTH_OUT]
file mkdir $out
set_thread_count [need SYNTH_THREADS]
puts "synth: $top into $out"

# Read libraries
foreach lib [need SYNTH_LIBS] {
    read_liberty $lib
}
foreach lef [need SYNTH_LEFS] {
    read_lef $lef
}

# Bar cells the flow does not place
set_dont_use -quiet {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Keep registers as written
# Registers that are constant or equal from reset on would otherwise be dropped or merged, and the
# netlist would no longer match the RTL register by register. Same polarity keeps no complements.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Read the RTL
set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    set blackboxes $::env(SYNTH_BLACKBOXES)
}
foreach module $blackboxes {
    read_rtl -blackbox $module
}
read_rtl -top $top {*}[need SYNTH_FILES]
link_design $top

# Read constraints
read_sdc -read_dir /opt/signoff [need SYNTH_SDC]

# Build
puts "synth: mapping"
synthesize
report_results

# Write netlist and counts
write_netlist -noattr $out/$top.v
puts "synth: wrote $out/$top.v"
report_cell_usage -flat > $out/$top.cells.rpt
report_design_area >> $out/$top.cells.rpt
report_checks -path_count 20 > $out/$top.timing.rpt
report_wns >> $out/$top.timing.rpt
report_tns >> $out/$top.timing.rpt
puts "synth: done"
