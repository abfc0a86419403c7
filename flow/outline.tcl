# Outline of both revisions
# The die and core are held as they were first derived from the synthesized
# area (specification, "Size and floorplan"), whatever a later netlist's
# area, because revision B's neighbour has accepted that outline and every
# macro, pin and strap follows it.
if {$::env(REVISION) eq "b"} {
    set width 2703.36
} else {
    set width 2968.80
}
set height 1190.70
set margin_x 4.80
set margin_y 3.78
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set design_area [expr {$design_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set lines [list \
    [format "design area before buffer removal  %12.1f um2" $design_area] \
    "revision $::env(REVISION) core area  $::env(CORE_AREA)" \
    "revision $::env(REVISION) die area   $::env(DIE_AREA)"]
set report [open $::env(REPORTS_DIR)/outline.rpt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
