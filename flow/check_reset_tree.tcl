# Reset tree check

if {[[ord::get_db] getChip] eq "NULL"} {
    read_db $::env(DB_FILE)
}
source [file join [file dirname [info script]] reset_tree.tcl]

# Count the trees and list what breaks their rules
set findings [reset_tree_census]

# Check that each tree is whole and kept from repair
# Every load of a root with a tree sits at the same depth, so a buffer taken out or added shows here
# even where the names still match.
foreach root [reset_tree_roots] {
    lassign [reset_tree_cone $root] buffers nets sinks depth
    if {[llength $buffers] == 0} {
        continue
    }
    set levels [lsort -integer -unique [dict values $depth]]
    if {[llength $levels] > 1} {
        lappend findings "loads below [$root getName] sit at depths [join $levels {, }], not at one"
    }
    foreach net $nets {
        if {![$net isDoNotTouch]} {
            lappend findings "[$net getName] below [$root getName] is not kept from repair"
        }
    }
}

foreach finding [lrange $findings 0 19] {
    puts "reset_tree: $finding"
}
if {[llength $findings] > 20} {
    puts "reset_tree: ... and [expr {[llength $findings] - 20}] more"
}
if {[llength $findings] > 0} {
    error "reset_tree: [llength $findings] findings, FAILED"
}
puts "reset_tree: PASSED"
