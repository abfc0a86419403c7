# Cell density of the frame band and the slot band
# The frame band lies between the halos of the north and middle rows, the slot
# band between those of the middle and south rows, both west of x = 2,330 um
# where the rows stand, and the east part of the core for comparison. Density
# is cell area over the area outside the halo blockages.
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $dbu}]
set core_south [expr {double([$core yMin]) / $dbu}]
set core_east [expr {double([$core xMax]) / $dbu}]
set core_north [expr {double([$core yMax]) / $dbu}]

# Band edges from the macros that bound them
proc macro_edge {wrappers side} {
    set edges {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {[lindex [split [$inst getName] ./] 0] ni $wrappers} continue
        lappend edges [expr {double([[$inst getBBox] $side]) / $::dbu}]
    }
    if {$side eq "yMin"} {
        return [tcl::mathfunc::min {*}$edges]
    }
    return [tcl::mathfunc::max {*}$edges]
}
set frame_top [expr {[macro_edge {fft0 fft1} yMin] - 30.0}]
set frame_bottom [expr {[macro_edge {fft2 fft3} yMax] + 30.0}]
set slot_top [expr {[macro_edge {fft2 fft3} yMin] - 10.0}]
set slot_bottom [expr {[macro_edge {hist0 hist1} yMax] + 30.0}]
set east [expr {$core_west + 2330.0}]
set bands [list \
    frame [list $core_west $frame_bottom $east $frame_top] \
    slot [list $core_west $slot_bottom $east $slot_top] \
    east [list $east $core_south $core_east $core_north]]

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}]
}

proc um_box {box} {
    return [list [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}] \
        [expr {double([$box xMax]) / $::dbu}] [expr {double([$box yMax]) / $::dbu}]]
}

set blocked {}
foreach blockage [$block getBlockages] {
    lappend blocked [um_box [$blockage getBBox]]
}

puts [format "%-6s %-36s %10s %10s %8s" band "x0 y0 x1 y1 (um, core)" "free um2" "cells um2" density]
foreach {name box} $bands {
    lassign $box x0 y0 x1 y1
    set free [expr {($x1 - $x0) * ($y1 - $y0)}]
    # Each halo blockage holds its macro, and neighbouring halos only touch.
    foreach region $blocked {
        set free [expr {$free - [overlap $box $region]}]
    }
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced] || [string match *fill* [$master getName]]} continue
        set cells [expr {$cells + [overlap $box [um_box [$inst getBBox]]]}]
    }
    puts [format "%-6s %-36s %10.0f %10.0f %7.1f%%" $name \
        [format "%.0f %.0f %.0f %.0f" [expr {$x0 - $core_west}] [expr {$y0 - $core_south}] [expr {$x1 - $core_west}] [expr {$y1 - $core_south}]] \
        $free $cells [expr {100.0 * $cells / $free}]]
}
