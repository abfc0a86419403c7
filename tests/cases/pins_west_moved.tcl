# Moves in_i[5] of the revised design up by one Metal3 track
# expect: west and south pins unchanged
set tech_layer [[$revised getTech] findLayer Metal3]
set pitch [lindex [[$revised findTrackGrid $tech_layer] getGridPatternY 0] 2]
set bpin [lindex [[$revised findBTerm "in_i\[5\]"] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set shape [list [$box xMin] [expr {[$box yMin] + $pitch}] [$box xMax] [expr {[$box yMax] + $pitch}]]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $tech_layer {*}$shape
