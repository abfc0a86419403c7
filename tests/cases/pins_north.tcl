# Moves scan_out[7] of the revised design to the north edge, at the same x
# expect: north edge clear
set die [$revised getDieArea]
set bpin [lindex [[$revised findBTerm "scan_out\[7\]"] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set shape [list [$box xMin] [expr {[$die yMax] - [$box getDY]}] [$box xMax] [$die yMax]]
set tech_layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $tech_layer {*}$shape
