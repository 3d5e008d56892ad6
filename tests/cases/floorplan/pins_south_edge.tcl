# The frame mark pin moves from the west edge to the south edge.
set bpin [lindex [[$block findBTerm lane_frame] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 400000 0 [expr {400000 + $height}] $width
