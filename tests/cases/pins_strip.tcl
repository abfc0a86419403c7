# Narrows the revised design as pins_narrowed.tcl does, and moves scan_out[7]
# of both designs into the strip, so that only the strip rule is broken
# expect: reference west and south pins clear of the strip
source [file join [file dirname [info script]] pins_narrowed.tcl]
foreach block [list $reference $revised] {
    set bpin [lindex [[$block findBTerm "scan_out\[7\]"] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set x [expr {[[$revised getCoreArea] xMax] + 100000}]
    set shape [list $x [$box yMin] [expr {$x + [$box getDX]}] [$box yMax]]
    set tech_layer [$box getTechLayer]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $tech_layer {*}$shape
}
