# Output drive of a level

# Every output port must be driven by a buffer that drives the pin alone and stands in the rows next to
# it, so that the port's own net is short and the level's timing view carries the whole path. This
# reports each output's driving cell, its distance to the pin and the slew at the pin at the corner of
# the parasitics read, and fails where a driver is no buffer, drives more than the pin, or stands
# further from the pin than OUTPUT_DRIVE_LIMIT_UM.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(DB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {![file exists $::env(SPEF_FILE)]} {
    error "output_drive: no parasitics in $::env(SPEF_FILE)"
}
read_spef $::env(SPEF_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit $::env(OUTPUT_DRIVE_LIMIT_UM)
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# Measure each output
set rows {}
set faults {}
foreach port [all_outputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        lappend faults "$name has no driving cell"
        continue
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $cell]} {
        lappend rows [list $name [$inst getName] $cell 0.0 0.0 tied]
        continue
    }
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    set pin_box [$bterm getBBox]
    set cell_box [$inst getBBox]
    set distance [expr {(abs(([$pin_box xMin] + [$pin_box xMax]) - ([$cell_box xMin] + [$cell_box xMax])) \
                       + abs(([$pin_box yMin] + [$pin_box yMax]) - ([$cell_box yMin] + [$cell_box yMax]))) / 2.0 / $dbu}]
    set slew [get_property [get_pins [$inst getName]/[[$driver getMTerm] getName]] slew_max]
    set pin_slew [get_property [get_ports $name] slew_max]
    lappend rows [list $name [$inst getName] $cell $distance $pin_slew ""]
    if {![string match sg13g2_buf_* $cell]} {
        lappend faults "$name is driven by $cell [$inst getName], not a buffer"
    }
    if {$loads != 1} {
        lappend faults "$name shares its net with [expr {$loads - 1}] other loads"
    }
    if {$distance > $limit} {
        lappend faults [format "%s: %s %s stands %.1f um from the pin, beyond %.1f um" $name $cell [$inst getName] $distance $limit]
    }
}
if {[llength $rows] == 0} {
    error "output_drive: no output port measured"
}

# Write the worst ten by slew at the pin and a count of the rest
set rows [lsort -real -decreasing -index 4 $rows]
set report [open $::env(REPORT_FILE) w]
puts $report "[$block getName] output drive at [file rootname [file tail $::env(SPEF_FILE)]] from [file tail $::env(DB_FILE)]\n"
puts $report [format "%-18s %-24s %-14s %12s %14s" port driver cell "distance um" "pin slew ns"]
foreach row [lrange $rows 0 9] {
    lassign $row name inst cell distance slew note
    puts $report [format "%-18s %-24s %-14s %12.1f %14.3f %s" $name $inst $cell $distance $slew $note]
}
set rest [lrange $rows 10 end]
if {[llength $rest] > 0} {
    set cells {}
    foreach row $rest {
        dict incr cells [lindex $row 2]
    }
    set far [tcl::mathfunc::max {*}[lmap row $rest {lindex $row 3}]]
    set slow [tcl::mathfunc::max {*}[lmap row $rest {lindex $row 4}]]
    puts $report [format "\nThe other %d outputs: %s; at most %.1f um from the pin and %.3f ns at it." \
        [llength $rest] [join [lmap {cell count} $cells {set _ "$count $cell"}] {, }] $far $slow]
}
puts $report "\nLimit: a buffer that drives the pin alone, at most $limit um from it."
foreach fault $faults {
    puts $report "FAIL $fault"
    puts "output_drive: FAIL $fault"
}
puts $report [expr {[llength $faults] ? "FAILED with [llength $faults] findings" : "PASSED"}]
close $report
if {[llength $faults]} {
    puts "output_drive: [$block getName]: FAILED with [llength $faults] findings, see $::env(REPORT_FILE)"
    exit 1
}
puts "output_drive: [$block getName]: PASSED, [llength $rows] outputs, see $::env(REPORT_FILE)"
