# Slice pins

set block [ord::get_db_block]

# Hold every pin where release 1.0 placed it
# Chip integration holds release 1.0's abstract, so releases 1.1 and 1.2 keep its pins exactly, and the
# derivative outline of release 1.3 keeps each pin's name, edge, order and x position. Release 1.0
# placed the broadcast, sequencer, configuration, clock and test pins north and the readout port south,
# all over the east column where no macro lies beneath, with the beam and read data buses in bit order.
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
