# Vectorless power of a layout stage

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(DB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -global_routing

# Report at the default activity
# Every input toggles at 0.1 of its clock and registers pass on what reaches them, so the figure serves
# only to compare layouts of one netlist.
report_power
