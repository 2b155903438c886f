# dec_valid is moved from the south edge to the north edge.
set bterm [$block findBTerm dec_valid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
set top [[$block getDieArea] yMax]
odb::dbBox_create $bpin $layer $x [expr {$top - $height}] [expr {$x + $width}] $top
