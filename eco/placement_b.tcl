# Revision B of release 1.1: placement guides for the west channel
# Run 020 overflowed global routing by one track in nine cells at the mouth
# of the west channel (x 0 to 240 um, y 554 to 583 um), where the channel
# between the west edge and the middle row meets the slot band. Its vertical
# tracks carried the sample inputs north to the sample register, which the
# placer had put beside the frame capture, and the registered samples back
# south to slot 0: the same 28 bits crossed the mouth twice.
#  - The sample register goes beside its input pins (y 299 to 429 um on the
#    west edge). Its outputs then cross the mouth once, to the frame capture,
#    and its inputs not at all. The guide is a region that the group's cells
#    keep to; cells outside the group may still be legalized into it.
#  - Cell density at the mouth is held to 45%, so that pin access there takes
#    fewer Metal2 tracks from the wires that pass.
# Both act on global placement, so this runs ahead of the first one.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Sample register beside its input pins
set guide {4.80 283.78 84.80 443.78}
set region [odb::dbRegion_create $block sample_in_guide]
odb::dbBox_create $region {*}[lmap value $guide {um $value}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region sample_in_guide]
set count 0
set area 0.0
foreach inst [$block getInsts] {
    if {[string match "u_sample_in*" [$inst getName]]} {
        $group addInst $inst
        incr count
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
if {$count == 0} {
    error "placement_b: no cell of u_sample_in found"
}
lassign $guide x0 y0 x1 y1
set guide_area [expr {($x1 - $x0) * ($y1 - $y0)}]
puts [format "placement_b: %d cells of u_sample_in (%.0f um2) kept to %s, %.0f%% of the region" \
    $count $area $guide [expr {100.0 * $area / $guide_area}]]

# Lower density at the mouth of the west channel
set mouth {4.80 530.00 244.80 600.00}
create_blockage -region $mouth -max_density 45
puts "placement_b: cell density at most 45% in $mouth"
