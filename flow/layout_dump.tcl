# Geometry for the layout picture: outline, macros, halos, cell density, pins
# Writes LAYOUT_DUMP from the database that CHECK_ODB names in RESULTS_DIR.
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(LAYOUT_DUMP) w]

proc box_um {box} {
    return [list [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
        [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]]
}

puts $out "die [box_um [$block getDieArea]]"
puts $out "core [box_um [$block getCoreArea]]"
foreach blockage [$block getBlockages] {
    puts $out "halo [box_um [$blockage getBBox]]"
}

# Standard cell area in bins of 20 um
set bin 20.0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set name [lindex [split [$inst getName] ./] 0]
        puts $out "macro $name [box_um [$inst getBBox]]"
        continue
    }
    if {![$inst isPlaced] || [string match *fill* [$master getName]]} continue
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set key "[expr {int(($x0 + $x1) / 2 / $bin)}] [expr {int(($y0 + $y1) / 2 / $bin)}]"
    dict set cells $key [expr {([dict exists $cells $key] ? [dict get $cells $key] : 0.0) + ($x1 - $x0) * ($y1 - $y0)}]
}
dict for {key area} $cells {
    lassign $key i j
    puts $out "density [expr {$i * $bin}] [expr {$j * $bin}] [expr {($i + 1) * $bin}] [expr {($j + 1) * $bin}] [format %.3f [expr {$area / $bin / $bin}]]"
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $out "pin [$bterm getName] [[$box getTechLayer] getName] [box_um $box]"
        }
    }
}
close $out
