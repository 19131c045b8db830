# Slice power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Place TopMetal1 straps on a die-wide pitch
# The top runs its own straps across the whole die on the same 100 um pitch, with VDD 25 um and VSS 75 um
# past each multiple of the pitch, and places the slices on that pitch, so its straps lie on these pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap_pitch 100.0
set strap_width 4.0
set vdd_x 25.0
set vss_x 75.0

# Core grid: Metal1 rails joined to TopMetal1 by via stacks
# Metal1 and Metal5 both run east to west here, so the rails reach the grid only through TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset [expr {$vdd_x - $core_left - $strap_width / 2}] -spacing [expr {$vss_x - $vdd_x - $strap_width}] \
    -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Memory grid: Metal5 straps across the macros' Metal4 supply pins, joined to TopMetal1
define_pdn_grid -name memory -macro -cells RM_IHPSG13_2P_1024x32_c2_bm_bist -voltage_domains CORE \
    -grid_over_boundary
add_pdn_stripe -grid memory -layer Metal5 -width 3.0 -pitch 24.0 -offset 6.0 -spacing 9.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}
