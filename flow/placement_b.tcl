# Revision B: placement guides for the west channel
# Run 020 overflowed global routing by one track in nine cells at the mouth
# of the west channel (x 0 to 240 um, y 554 to 583 um), where the channel
# between the west edge and the middle row meets the slot band. Its vertical
# tracks carried the sample inputs north to the sample register, which the
# placer had put beside the frame capture, and the registered samples back
# south to slot 0: the same 28 bits crossed the mouth twice.
#  - The sample register goes beside its input pins (y 299 to 429 um on the
#    west edge). Its outputs then cross the mouth once, to the frame capture,
#    and its inputs not at all. Its cells are spread over rows there at 45%
#    and fixed for global placement, which places everything else around
#    them; flow/placed_b.tcl frees them again after it, so that repair and
#    legalization may move them. (A region with a group, the placer's own
#    guide, stops this placer with GPL-0304: it counts the fixed area of the
#    whole core against the region's.)
#  - Cell density at the mouth is held to 45%, so that pin access there takes
#    fewer Metal2 tracks from the wires that pass. The placer reads the
#    blockage as fixed area.
# Both act on global placement, so this runs ahead of the first one.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sample register beside its input pins
set guide {4.80 273.78 104.80 453.78}
set fill 0.45
lassign [lmap value $guide {expr {round($value * $dbu)}}] gx0 gy0 gx1 gy1
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $gy0 && [$box yMax] <= $gy1 && [$box xMin] <= $gx0} {
        lappend rows [list [$box yMin] [$row getOrient] [[$row getSite] getWidth]]
    }
}
set rows [lsort -integer -index 0 $rows]
if {[llength $rows] == 0} {
    error "placement_b: no row lies in $guide"
}
set cells {}
foreach inst [$block getInsts] {
    if {[string match "u_sample_in*" [$inst getName]]} {
        lappend cells $inst
    }
}
if {[llength $cells] == 0} {
    error "placement_b: no cell of u_sample_in found"
}
set cells [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells]
set row_index 0
set x $gx0
set area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    lassign [lindex $rows $row_index] y orient site
    set step [expr {int(ceil([$master getWidth] / $fill / $site)) * $site}]
    if {$x + $step > $gx1} {
        incr row_index
        if {$row_index >= [llength $rows]} {
            error "placement_b: the cells of u_sample_in do not fit in $guide at [expr {round(100 * $fill)}]%"
        }
        lassign [lindex $rows $row_index] y orient site
        set x $gx0
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + $step}]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "placement_b: %d cells of u_sample_in (%.0f um2) fixed in %d of %d rows of %s" \
    [llength $cells] $area [expr {$row_index + 1}] [llength $rows] $guide]

# Lower density at the mouth of the west channel
set mouth {4.80 530.00 244.80 600.00}
create_blockage -region $mouth -max_density 45
puts "placement_b: cell density at most 45% in $mouth"
