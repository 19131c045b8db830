# Move every spare cell into the east column

set east_x [expr {[[$block getCoreArea] xMax] - 60 * $dbu}]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setLocation $east_x [lindex [$inst getLocation] 1]
    }
}
