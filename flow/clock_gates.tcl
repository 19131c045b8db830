# Register clock gates

# Bring a gated group's stray registers to the group
# A gated tree is grown over the box of its registers, from a gate that stands beside its enable logic.
# Where nearly all of a group's registers sit together and a few were placed far away, beside the logic
# that they read, the tree runs a trunk out to those few: the register file's read path keeps most of its
# copies in the west, and its two pair-word copies beside the east slices took a trunk across the die,
# which brought them 0.3 to 0.7 ns after the rest of clk_core. A register more than half the die's longer
# side from its group's median goes to that median, and the wires to and from it are repaired like any
# other. A group that is spread on purpose, with no cluster within 500 um of its median that holds three
# quarters of its registers, is left as placed; so are the dividers' gates.
proc gather_gated_registers {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set near [expr {500 * $dbu}]
    set far [expr {max([$die dx], [$die dy]) / 2}]
    set moved 0
    foreach gate [$block getInsts] {
        if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]] \
                || [regexp {u_(acc|smp|active)_gate} [$gate getName]]} {
            continue
        }
        set registers {}
        set xs {}
        set ys {}
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            set inst [$iterm getInst]
            if {$inst eq $gate} {
                continue
            }
            lassign [$inst getLocation] x y
            lappend registers [list $inst $x $y]
            lappend xs $x
            lappend ys $y
        }
        if {[llength $registers] == 0} {
            error "clock_gates: [$gate getName] clocks no register"
        }
        set middle [expr {[llength $xs] / 2}]
        set median_x [lindex [lsort -integer $xs] $middle]
        set median_y [lindex [lsort -integer $ys] $middle]
        set close 0
        set strays {}
        foreach entry $registers {
            lassign $entry inst x y
            set distance [expr {abs($x - $median_x) + abs($y - $median_y)}]
            if {$distance <= $near} {
                incr close
            } elseif {$distance > $far} {
                lappend strays $entry
            }
        }
        if {[llength $strays] == 0 || 4 * $close < 3 * [llength $registers]} {
            continue
        }
        foreach entry $strays {
            lassign $entry inst x y
            $inst setLocation $median_x $median_y
            $inst setPlacementStatus PLACED
            puts [format "clock_gates: %s of %s moved %.0f um to its group's median" [$inst getName] [$gate getName] \
                [expr {(abs($x - $median_x) + abs($y - $median_y)) / double($dbu)}]]
            incr moved
        }
    }
    puts "clock_gates: $moved stray registers of gated groups moved to their group"
}
