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

source $::env(PROJECT_ROOT)/scripts/bands.tcl

# Standard cell area in bins of 20 um, and the unit with most area in each
set bin 20.0
set cells {}
set units {}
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
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    dict set cells $key [expr {([dict exists $cells $key] ? [dict get $cells $key] : 0.0) + $area}]
    set unit_key [list {*}$key [unit_of [$inst getName]]]
    dict set units $unit_key [expr {([dict exists $units $unit_key] ? [dict get $units $unit_key] : 0.0) + $area}]
}
dict for {key area} $cells {
    lassign $key i j
    puts $out "density [expr {$i * $bin}] [expr {$j * $bin}] [expr {($i + 1) * $bin}] [expr {($j + 1) * $bin}] [format %.3f [expr {$area / $bin / $bin}]]"
}
set leading {}
dict for {unit_key area} $units {
    lassign $unit_key i j unit
    if {$unit eq "other"} continue
    if {![dict exists $leading "$i $j"] || [lindex [dict get $leading "$i $j"] 1] < $area} {
        dict set leading "$i $j" [list $unit $area]
    }
}
dict for {key entry} $leading {
    lassign $key i j
    puts $out "unit [lindex $entry 0] [expr {$i * $bin}] [expr {$j * $bin}] [expr {($i + 1) * $bin}] [expr {($j + 1) * $bin}]"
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
