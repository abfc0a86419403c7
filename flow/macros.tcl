# SRAM placement
# The frame path's memories stand in three rows in the north-west of the
# core, and the rest of the core, south of them and east of them, is the slot
# band. The north row hangs from the north edge with its pins facing south,
# into the frame band that holds capture and the FFT engine. The middle row
# faces that band from below, with the twiddle table and the second bank of
# each pair. The south row stands back to back under the middle row with its
# pins facing south, so that the tracker and the allocator sit at the top of
# the slot band beside their memories. x counts from the core's west edge;
# the middle and south rows leave a channel 190 um wide at the west edge for
# the sample stream into capture, the bin stream out of the FFT engine and
# the table and register fields, since nothing crosses a row north to south.
set rows {
    cap0  north  R0 10
    cap1  north  R0 447
    fft0  north  R0 883
    fft1  north  R0 1606
    wtab  middle MX 200
    fft2  middle MX 883
    fft3  middle MX 1606
    hist0 south  R0 200
    hist1 south  R0 1004
    pers  south  R0 1808
}
set pin_halo 30.0
set side_halo 10.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $dbu}]
set core_south [expr {double([$core yMin]) / $dbu}]
set core_east [expr {double([$core xMax]) / $dbu}]
set core_north [expr {double([$core yMax]) / $dbu}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != [expr {[llength $rows] / 4}]} {
    utl::error FLW 910 "found [llength $macros] macros, the floorplan has [expr {[llength $rows] / 4}]"
}

proc macro_of {wrapper} {
    set found {}
    foreach inst $::macros {
        if {[regexp "^${wrapper}\[./\]" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 911 "expected one macro under $wrapper, found [llength $found]"
    }
    return [lindex $found 0]
}

proc height_of {wrapper} {
    return [expr {double([[[macro_of $wrapper] getMaster] getHeight]) / $::dbu}]
}

# Frame band height
# Capture and the FFT engine are placed between the halos of the north and
# middle rows, under the two bank pairs. The band takes their cell area with
# the scan flip-flops' growth at the placement density, over the width of the
# bank pairs, and at least 150 um.
set frame_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    if {![regexp {^(u_fft|u_capture)[./]} [$inst getName]]} continue
    set master [$inst getMaster]
    set frame_area [expr {$frame_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isSequential]} {
        incr flop_count
    }
}
# A scan flip-flop is 15 um2 larger than the plain one.
set scan_growth [expr {15.0 * $flop_count}]
set pairs_width [expr {2 * [expr {double([[[macro_of fft0] getMaster] getWidth]) / $dbu}] + 2 * $side_halo}]
set frame_height [expr {($frame_area + $scan_growth) / $::env(PLACE_DENSITY) / $pairs_width}]
set frame_height [expr {max(150.0, ceil($frame_height))}]

# Row tops
set north_bottom [expr {$core_north - [height_of fft0]}]
set middle_top [expr {$north_bottom - $pin_halo - $frame_height - $pin_halo}]
set south_top [expr {$middle_top - [height_of fft2] - 2 * $side_halo}]

foreach {wrapper row orientation x} $rows {
    set inst [macro_of $wrapper]
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    switch $row {
        north { set y [expr {$core_north - $height}] }
        middle { set y [expr {$middle_top - $height}] }
        south { set y [expr {$south_top - $height}] }
    }
    place_macro -macro_name [$inst getName] -location [list [expr {$core_west + $x}] $y] -orientation $orientation
    $inst setPlacementStatus FIRM

    # Halo as a placement blockage, wider on the pin edge
    set box [$inst getBBox]
    set left [expr {double([$box xMin]) / $dbu - $side_halo}]
    set right [expr {double([$box xMax]) / $dbu + $side_halo}]
    set bottom [expr {double([$box yMin]) / $dbu - ($orientation eq "R0" ? $pin_halo : $side_halo)}]
    set top [expr {double([$box yMax]) / $dbu + ($orientation eq "MX" ? $pin_halo : $side_halo)}]
    # The middle row's halo reaches down to the south row, so that no cell is
    # left in a pocket under the shorter table macro.
    if {$row eq "middle"} {
        set bottom $south_top
    }
    set left [expr {max($left, $core_west)}]
    set right [expr {min($right, $core_east)}]
    set bottom [expr {max($bottom, $core_south)}]
    set top [expr {min($top, $core_north)}]
    create_blockage -region [list $left $bottom $right $top]
    puts [format "%-6s %-6s %s  x %8.2f to %8.2f  y %8.2f to %8.2f" $wrapper $row $orientation \
        [expr {double([$box xMin]) / $dbu - $core_west}] [expr {double([$box xMax]) / $dbu - $core_west}] \
        [expr {double([$box yMin]) / $dbu - $core_south}] [expr {double([$box yMax]) / $dbu - $core_south}]]
}
# West channel
# Every wire between the frame band and the slot band runs through the
# channel, and in a trial of revision B the first slot filled it and global
# routing overflowed there by 14 tracks. Cells may take at most 25% of it.
set channel_east [expr {$core_west + [lindex $rows [expr {[lsearch $rows wtab] + 3}]] - $side_halo}]
set channel_south [expr {$south_top - [height_of hist0]}]
create_blockage -region [list $core_west $channel_south $channel_east $middle_top] -max_density 25
puts [format "west channel x %.2f to %.2f, y %.2f to %.2f, at most 25%% cells" \
    0.0 [expr {$channel_east - $core_west}] [expr {$channel_south - $core_south}] [expr {$middle_top - $core_south}]]

puts [format "frame band %.0f um between halos for %.0f um2 of capture and FFT cells (%d flip-flops)" \
    $frame_height $frame_area $flop_count]
