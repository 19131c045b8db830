# Move one north pin to the south edge

set bterm [$block findBTerm clk_core]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
set x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
odb::dbBox_create $pin $layer $x [[$block getDieArea] yMin] [expr {$x + $width}] [expr {[[$block getDieArea] yMin] + $height}]
