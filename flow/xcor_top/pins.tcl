# Top pins

set block [ord::get_db_block]

# Hold every pin where release 1.0 placed it
# Chip integration holds release 1.0's abstract, so releases 1.1 and 1.2 keep its pins exactly. The
# derivative outline of release 1.3 keeps each pin's name, edge and order, the north pins' x positions,
# and spreads the west and east pins along the shorter edges. Release 1.0
# placed the sample bus west, the beam stream east in the north half and the frame port east in the south
# half, the clock at the middle of the north edge and the register port and test pins north above the
# west region, with each data bus in bit order.
# The outline may be shorter than release 1.0's: flow/release_pins.tcl maps each place onto it.
source [file join [file dirname [info script]] .. release_pins.tcl]
place_release_pins [file join [file dirname [info script]] pin_places.tcl]

# Check that every signal port has its place
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] ne "FIRM"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "pins.tcl: [llength $unplaced] ports have no place of release 1.0: [lrange $unplaced 0 9]"
}
puts "pins: [llength [$block getBTerms]] ports, signal pins at the places of release 1.0 on this outline"
