# Pin placement
# Positions count from the core's south-west corner, as the floorplan does, and
# are put on the layer's tracks. Revision B shares them, since it keeps the
# origin and loses only an east strip.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set die_west [expr {double([$die xMin]) / $dbu}]
set die_east [expr {double([$die xMax]) / $dbu}]
set die_south [expr {double([$die yMin]) / $dbu}]

proc bus_bits {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Samples west, residual east
# Both edges carry the same order at the same heights, valid lowest, between
# 290 and 430 um, on Metal3.
set sample_pitch 4.62
set sample_centre 360.0
set track_y 0.42
set inputs [concat in_valid [bus_bits in_i 14] [bus_bits in_q 14]]
set outputs [concat out_valid [bus_bits out_i 14] [bus_bits out_q 14]]
set first [expr {$sample_centre - ([llength $inputs] - 1) * $sample_pitch / 2}]
for {set i 0} {$i < [llength $inputs]} {incr i} {
    set y [expr {round(($core_y + $first + $i * $sample_pitch) / $track_y) * $track_y}]
    place_pin -pin_name [lindex $inputs $i] -layer Metal3 -location [list $die_west $y] \
        -pin_size {0.8 0.2} -force_to_die_boundary
    place_pin -pin_name [lindex $outputs $i] -layer Metal3 -location [list $die_east $y] \
        -pin_size {0.8 0.2} -force_to_die_boundary
}

# South window
# APB, clocks, resets and test pins share x 814 to 1,164 um between hist0 and
# hist1, on Metal2, with clk in the middle. Write data and controls come in
# west of it, address and read data east, scan inputs and outputs at the ends.
set west_side [concat [bus_bits scan_in 8] scan_en test_mode [bus_bits apb_pwdata 32] \
    [bus_bits apb_pstrb 4] [bus_bits apb_pprot 3] apb_pwrite apb_penable apb_psel presetn pclk]
set east_side [concat rst_n [bus_bits apb_paddr 12] [bus_bits apb_prdata 32] \
    apb_pready apb_pslverr [bus_bits scan_out 8]]
set south [concat $west_side clk $east_side]
set window_west 814.0
set window_east 1164.0
set south_pitch 2.88
set track_x 0.48
set middle [expr {round(($core_x + ($window_west + $window_east) / 2) / $track_x) * $track_x}]
set clock_index [llength $west_side]
for {set i 0} {$i < [llength $south]} {incr i} {
    set x [expr {$middle + ($i - $clock_index) * $south_pitch}]
    if {$x < $core_x + $window_west || $x > $core_x + $window_east} {
        utl::error FLW 902 "[lindex $south $i] falls outside the south window"
    }
    place_pin -pin_name [lindex $south $i] -layer Metal2 -location [list $x $die_south] \
        -pin_size {0.2 0.8} -force_to_die_boundary
}

# Every signal port is in one of the lists above
set placed [concat $inputs $outputs $south]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} {
        utl::error FLW 903 "port [$bterm getName] has no place"
    }
}
