# Supply connectivity check

# Check every supply net
# Before placement only the grid and the fixed macros are judged, so the check runs in floorplan mode.
set placed_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isCore] && [$inst isPlaced]} {
        incr placed_cells
        break
    }
}
set floorplan_only [expr {$placed_cells == 0 ? "-floorplanning" : ""}]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        puts "check_supplies: [$net getName]"
        check_power_grid -net [$net getName] {*}$floorplan_only
    }
}

# Check that every supply pin sits on a supply net of its kind
set loose {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $loose] > 0} {
    error "check_supplies: [llength $loose] supply pins on no supply net of their kind: [lrange $loose 0 9]"
}
puts "check_supplies: every supply pin is connected"
