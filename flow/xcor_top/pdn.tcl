# Top power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Find the slices' TopMetal1 straps
# The top's straps must lie exactly on them, so their width, pitch and offset are read from the slice.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "xcor_slice"} {
        set slice $inst
        break
    }
}
set slice_left [[$slice getBBox] xMin]
set master [$slice getMaster]
set straps {}
foreach net {VDD VSS} {
    foreach mpin [[$master findMTerm $net] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box yMax] - [$box yMin] > [$box xMax] - [$box xMin]} {
                dict set straps [expr {$slice_left + [$box xMin]}] [list $net [expr {[$box xMax] - [$box xMin]}]]
            }
        }
    }
}
set lefts [lsort -integer [dict keys $straps]]
lassign [dict get $straps [lindex $lefts 0]] first_net width
lassign [dict get $straps [lindex $lefts 1]] second_net
if {$first_net eq $second_net} {
    error "pdn.tcl: the slice's first two TopMetal1 straps are both $first_net"
}
set pitch [expr {[lindex $lefts 2] - [lindex $lefts 0]}]
set spacing [expr {[lindex $lefts 1] - [lindex $lefts 0] - $width}]
set core_left [[$block getCoreArea] xMin]
set offset [expr {([lindex $lefts 0] - $core_left + $width / 2) % $pitch}]
set starts_with [expr {$first_net eq "VDD" ? "POWER" : "GROUND"}]
puts [format "pdn: TopMetal1 straps %.2f um wide, pitch %.2f um, %s first centred %.2f um from the core" \
    [expr {$width / double($dbu)}] [expr {$pitch / double($dbu)}] $first_net [expr {$offset / double($dbu)}]]

# Core grid: Metal1 rails under die-wide TopMetal1 straps
# Metal1 and Metal5 both run east to west, so the rails reach the grid only through TopMetal1.
set strap_options [list -width [expr {$width / double($dbu)}] -pitch [expr {$pitch / double($dbu)}] \
    -spacing [expr {$spacing / double($dbu)}] -offset [expr {$offset / double($dbu)}] -extend_to_boundary]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with $starts_with
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 {*}$strap_options
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
pdngen

# Metal5 straps under the same TopMetal1 straps
# Built in a second pass, because in one grid the builder wants every Metal1 rail joined to the parallel
# Metal5 above it and stops on the rails that no strap covers. The flow builds this second grid.
# Each strap runs midway between two rails, clear of the rails' via stacks, which would otherwise cut
# it into floating pieces, so the pitch and offset are counted in rows.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name straps -voltage_domains CORE -starts_with $starts_with
add_pdn_stripe -grid straps -layer Metal5 -width 1.6 -pitch [expr {26 * $row_height}] \
    -offset [expr {5.5 * $row_height}]
add_pdn_stripe -grid straps -layer TopMetal1 {*}$strap_options
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}
