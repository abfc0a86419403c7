# Puts apb_psel of the revised design on Metal4, with the same shape
# expect: west and south pins unchanged
set bpin [lindex [[$revised findBTerm apb_psel] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $bpin [[$revised getTech] findLayer Metal4] {*}$shape
