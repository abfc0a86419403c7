# SRAM placement
# The frame path's memories stand in three rows in the north-west of the
# core, and the rest of the core, south of them and east of them, is the slot
# band. The north row hangs from the north edge with its pins facing south,
# into the frame band that holds capture and the FFT engine. The middle row
# faces that band from below, with the twiddle table and the second bank of
# each pair. The south row stands back to back under the middle row with its
# pins facing south, so that the tracker and the allocator sit at the top of
# the slot band beside their memories. x counts from the core's west edge;
# the middle and south rows leave a channel 240 um wide at the west edge for
# the sample stream into capture, the bin stream out of the FFT engine and
# the table and register fields, since nothing crosses a row north to south.
set rows {
    cap0  north  R0 10
    cap1  north  R0 447
    fft0  north  R0 883
    fft1  north  R0 1606
    wtab  middle MX 250
    fft2  middle MX 883
    fft3  middle MX 1606
    hist0 south  R0 250
    hist1 south  R0 1054
    pers  south  R0 1858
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
# middle rows. The band takes their cell area, with the scan flip-flops'
# growth, at the placement density, over its whole width from the west edge
# to the end of the banks, where it is shallower under the taller capture
# buffers; and it is at least 150 um.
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
set bank_width [expr {double([[[macro_of fft0] getMaster] getWidth]) / $dbu}]
set pairs_west [lindex $rows [expr {[lsearch $rows fft0] + 3}]]
set pairs_width [expr {2 * $bank_width + 3 * $side_halo}]
set capture_width [expr {$pairs_west - $side_halo}]
set capture_step [expr {[height_of cap0] - [height_of fft0]}]
set frame_height [expr {(($frame_area + $scan_growth) / $::env(PLACE_DENSITY) + $capture_width * $capture_step) \
    / ($pairs_width + $capture_width)}]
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
puts [format "frame band %.0f um between halos for %.0f um2 of capture and FFT cells (%d flip-flops)" \
    $frame_height $frame_area $flop_count]
