# Swaps the places of out_i[3] and out_i[4] in the revised design
# expect: east pins in order at the same heights
set shapes {}
foreach name {out_i[3] out_i[4]} {
    set bpin [lindex [[$revised findBTerm $name] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    lappend shapes [list $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBox_destroy $box
}
lassign $shapes first second
odb::dbBox_create [lindex $first 0] {*}[lrange $second 1 end]
odb::dbBox_create [lindex $second 0] {*}[lrange $first 1 end]
