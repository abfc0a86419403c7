# Cell density of the frame and slot bands, and where each unit's cells lie
# Density is cell area over the band's area outside the macro halos.
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
source $::env(PROJECT_ROOT)/scripts/bands.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_box [list [band_um [$core xMin]] [band_um [$core yMin]] [band_um [$core xMax]] [band_um [$core yMax]]]

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}]
}

# Free area of each band
# Halos only touch one another, so their overlaps can be summed.
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [band_um [$box xMin]] [band_um [$box yMin]] [band_um [$box xMax]] [band_um [$box yMax]]]
}
set frame_free 0.0
foreach box [frame_boxes] {
    set frame_free [expr {$frame_free + [overlap $box $box]}]
    foreach region $blocked {
        set frame_free [expr {$frame_free - [overlap $box $region]}]
    }
}
set core_free [overlap $core_box $core_box]
foreach region $blocked {
    set core_free [expr {$core_free - [overlap $core_box $region]}]
}
set free [dict create frame $frame_free slot [expr {$core_free - $frame_free}]]

set areas [unit_bands]
set totals {frame 0.0 slot 0.0 channel 0.0}
dict for {unit entry} $areas {
    foreach band {frame slot channel} {
        dict set totals $band [expr {[dict get $totals $band] + [dict get $entry $band]}]
    }
}

# The channel counts with the frame band here.
dict set totals frame [expr {[dict get $totals frame] + [dict get $totals channel]}]
puts [format "%-6s %12s %12s %8s" band "free um2" "cells um2" density]
foreach band {frame slot} {
    puts [format "%-6s %12.0f %12.0f %7.1f%%" $band [dict get $free $band] [dict get $totals $band] \
        [expr {100.0 * [dict get $totals $band] / [dict get $free $band]}]]
}
puts ""
puts [format "%-12s %6s %12s %12s %12s %8s" unit home "frame um2" "channel um2" "slot um2" outside]
foreach unit [lsort [dict keys $areas]] {
    set entry [dict get $areas $unit]
    set home [home_band $unit]
    set total [expr {[dict get $entry frame] + [dict get $entry slot] + [dict get $entry channel]}]
    set outside [expr {$home eq "any" ? 0.0 : max(0.0, $total - [dict get $entry $home] - [dict get $entry channel])}]
    puts [format "%-12s %6s %12.0f %12.0f %12.0f %7.1f%%" $unit $home [dict get $entry frame] \
        [dict get $entry channel] [dict get $entry slot] [expr {100.0 * $outside / $total}]]
}
