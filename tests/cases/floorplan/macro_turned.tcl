# Turn one memory by 90 degrees

set victim [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}] 0]
$victim setPlacementStatus PLACED
$victim setOrient R90
$victim setPlacementStatus FIRM
