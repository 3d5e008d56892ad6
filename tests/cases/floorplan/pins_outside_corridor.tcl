# A configuration pin moves along the north edge to 50 um from the west end,
# out of the TopMetal1 corridor.
set bpin [lindex [[$block findBTerm cfg_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set y0 [$box yMin]
set y1 [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 50000 $y0 [expr {50000 + $width}] $y1
