# Pins of release 1.0 on the current outline
#
# A level's pin_places.tcl holds the places that release 1.0 gave its pins, one place_pin command a pin.
# This procedure reads those lines as data and places each pin on the same edge of the current outline:
# pins on the south edge keep their place, pins on the north edge keep their x and follow the north edge,
# and pins on the west and east edges keep their order and are spread along the edge in proportion to its
# new length, each on a routing track and at least the narrowest spacing of release 1.0 from the next.
# Release 1.0's outline is read from the places themselves, as the largest north and east pin edges.

proc place_release_pins {places_file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_right [expr {[$die xMax] / double($dbu)}]
    set die_top [expr {[$die yMax] / double($dbu)}]

    # Read the places
    set pattern {^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\} -force_to_die_boundary$}
    set pins {}
    set stream [open $places_file]
    foreach line [split [read $stream] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {![regexp $pattern $line -> name layer x y width height]} {
            close $stream
            error "release_pins.tcl: unparsed line in $places_file: $line"
        }
        lappend pins [list $name $layer $x $y $width $height]
    }
    close $stream
    if {[llength $pins] == 0} {
        error "release_pins.tcl: no places in $places_file"
    }

    # Release 1.0's outline
    set old_right 0.0
    set old_top 0.0
    foreach pin $pins {
        lassign $pin name layer x y width height
        set old_right [expr {max($old_right, $x + $width / 2.0)}]
        set old_top [expr {max($old_top, $y + $height / 2.0)}]
    }

    # Sort the pins by edge
    set edges {N {} S {} W {} E {}}
    foreach pin $pins {
        lassign $pin name layer x y width height
        if {abs($y - $height / 2.0) < 0.01} {
            set edge S
        } elseif {abs($y + $height / 2.0 - $old_top) < 0.01} {
            set edge N
        } elseif {abs($x - $width / 2.0) < 0.01} {
            set edge W
        } elseif {abs($x + $width / 2.0 - $old_right) < 0.01} {
            set edge E
        } else {
            error "release_pins.tcl: pin $name at ($x, $y) is on no edge of the $old_right x $old_top um outline"
        }
        dict lappend edges $edge $pin
    }
    if {abs($old_right - $die_right) > 0.01 && [llength [dict get $edges E]] > 0} {
        error "release_pins.tcl: the east edge moved from $old_right to $die_right um"
    }

    # North and south: same x, on the current edge
    set places {}
    foreach pin [dict get $edges S] {
        lassign $pin name layer x y width height
        lappend places [list $name $layer $x $y $width $height]
    }
    foreach pin [dict get $edges N] {
        lassign $pin name layer x y width height
        lappend places [list $name $layer $x [expr {$die_top - $height / 2.0}] $width $height]
    }

    # West and east: spread along the edge, on its layer's tracks, in release 1.0's order
    set scale [expr {$die_top / $old_top}]
    foreach edge {W E} {
        set side [lsort -real -index 3 [dict get $edges $edge]]
        if {[llength $side] == 0} {
            continue
        }
        set layer_name [lindex $side 0 1]
        set grid [$block findTrackGrid [[$block getTech] findLayer $layer_name]]
        if {$grid eq "NULL"} {
            error "release_pins.tcl: no tracks on $layer_name"
        }
        set tracks [lmap value [$grid getGridY] {expr {$value / double($dbu)}}]
        set spacing 1e9
        for {set i 1} {$i < [llength $side]} {incr i} {
            set spacing [expr {min($spacing, [lindex $side $i 3] - [lindex $side [expr {$i - 1}] 3])}]
        }
        set last -1e9
        foreach pin $side {
            lassign $pin name layer x y width height
            if {$layer ne $layer_name} {
                error "release_pins.tcl: pin $name is on $layer, the $edge edge's first pin on $layer_name"
            }
            set wanted [expr {max($y * $scale, $last + $spacing - 0.001)}]
            set track [lsearch -sorted -real -bisect $tracks $wanted]
            if {$track < 0 || [lindex $tracks $track] < $wanted - 0.001} {
                incr track
            }
            set below [lindex $tracks [expr {$track - 1}]]
            if {$track > 0 && $below >= $last + $spacing - 0.001 && $wanted - $below < [lindex $tracks $track] - $wanted} {
                incr track -1
            }
            set new_y [lindex $tracks $track]
            if {$new_y eq "" || $new_y + $height / 2.0 > $die_top - 3.78} {
                error "release_pins.tcl: the $edge edge has no room for $name"
            }
            set new_x [expr {$edge eq "W" ? $x : $die_right - $width / 2.0}]
            lappend places [list $name $layer $new_x $new_y $width $height]
            set last $new_y
        }
        puts [format "release_pins: %d %s pins spread from %.2f-%.2f um to %.2f-%.2f um, spacing at least %.2f um" \
            [llength $side] $edge [lindex $side 0 3] [lindex $side end 3] [lindex $places end-[expr {[llength $side] - 1}] 3] \
            [lindex $places end 3] $spacing]
    }

    # Place them
    foreach place $places {
        lassign $place name layer x y width height
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] \
            -force_to_die_boundary
    }
    puts [format "release_pins: %d pins of release 1.0 on the %.2f x %.2f um outline, north edge %.2f um in release 1.0" \
        [llength $places] $die_right $die_top $old_top]
}
