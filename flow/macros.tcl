# SRAM placement
# Three rows, placed from the core edges so that a change of height moves
# only the slot band. The north row hangs from the north edge with its pins
# facing south, the middle row has its pin edge 383 um below the north edge
# with pins facing north, and the south row stands on the south edge with
# pins facing north. Every macro lies west of x = 2,330 um, so revision B
# keeps them all. x counts from the core's west edge.
set rows {
    cap0  north R0  10
    cap1  north R0  447
    fft0  north R0  894
    fft1  north R0  1617
    wtab  middle MX 150
    fft2  middle MX 894
    fft3  middle MX 1617
    hist0 south MX  10
    hist1 south MX  1184
    pers  south MX  1988
}
set middle_pin_edge 383.0
set pin_halo 30.0
set side_halo 10.0
set east_limit 2330.0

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

foreach {wrapper row orientation x} $rows {
    set found {}
    foreach inst $macros {
        if {[regexp "^${wrapper}\[./\]" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 911 "expected one macro under $wrapper, found [llength $found]"
    }
    set inst [lindex $found 0]
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]

    switch $row {
        north { set y [expr {$core_north - $height}] }
        middle { set y [expr {$core_north - $middle_pin_edge - $height}] }
        south { set y $core_south }
    }
    set west [expr {$core_west + $x}]
    if {$x + $width > $east_limit} {
        utl::error FLW 912 "$wrapper would reach past x = $east_limit um"
    }
    place_macro -macro_name [$inst getName] -location [list $west $y] -orientation $orientation
    $inst setPlacementStatus FIRM

    # Halo as a placement blockage, wider on the pin edge
    set box [$inst getBBox]
    set left [expr {double([$box xMin]) / $dbu - $side_halo}]
    set right [expr {double([$box xMax]) / $dbu + $side_halo}]
    set bottom [expr {double([$box yMin]) / $dbu - ($orientation eq "R0" ? $pin_halo : $side_halo)}]
    set top [expr {double([$box yMax]) / $dbu + ($orientation eq "MX" ? $pin_halo : $side_halo)}]
    set left [expr {max($left, $core_west)}]
    set right [expr {min($right, $core_east)}]
    set bottom [expr {max($bottom, $core_south)}]
    set top [expr {min($top, $core_north)}]
    create_blockage -region [list $left $bottom $right $top]
    puts [format "%-6s %-6s %s  x %8.2f to %8.2f  y %8.2f to %8.2f" $wrapper $row $orientation \
        [expr {double([$box xMin]) / $dbu - $core_west}] [expr {double([$box xMax]) / $dbu - $core_west}] \
        [expr {double([$box yMin]) / $dbu - $core_south}] [expr {double([$box yMax]) / $dbu - $core_south}]]
}
