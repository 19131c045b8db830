# Move one standard cell into a memory's keep-out

set macro [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}] 0]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && ![[$inst getMaster] isFiller]} {
        $inst setLocation [expr {[[$macro getBBox] xMax] + 2000}] [[$macro getBBox] yMin]
        break
    }
}
