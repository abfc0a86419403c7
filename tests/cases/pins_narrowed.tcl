# Narrows the revised design by a 245.28 um east strip, as revision B does,
# and moves its east pins onto the new edge at the same heights
# expect: pass
set strip 245280
set die [$revised getDieArea]
set core [$revised getCoreArea]
foreach bterm [$revised getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMax] != [$die xMax]} continue
            set shape [list [expr {[$box xMin] - $strip}] [$box yMin] [expr {[$box xMax] - $strip}] [$box yMax]]
            set tech_layer [$box getTechLayer]
            odb::dbBox_destroy $box
            odb::dbBox_create $bpin $tech_layer {*}$shape
        }
    }
}
$revised setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] - $strip}] [$die yMax]]
$revised setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] - $strip}] [$core yMax]]
