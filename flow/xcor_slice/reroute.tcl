# Global route after repair

# Route every net again once repair and antenna diodes are in
# The incremental routes after timing repair leave a track or two over capacity beside the bank 0 macros,
# which a full route clears.
global_route -congestion_iterations 30 -verbose

# Repair timing on the new routes and route once more
# The full route changes the parasitics that the first repair saw, so the reset tree and the lag
# multipliers lose some of their slack. The last route is a full one too, because an incremental one
# after repair brings the overflow back.
estimate_parasitics -global_routing
repair_timing_helper

# Buffer the inputs that repair left bare
source [file join [file dirname [info script]] .. port_buffers.tcl]
buffer_bare_inputs
detailed_placement
global_route -congestion_iterations 30 -verbose
write_guides $::env(RESULTS_DIR)/route.guide
