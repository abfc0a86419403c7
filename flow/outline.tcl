# Core outline from the synthesized area

# Netlist as the floorplan will hold it
# The floorplan removes dead logic and the synthesis buffers after it has sized
# the core, and splits every tie cell into one per load. We do the first two
# now and count the third, so that the starting utilization is the one that
# the floorplan reports.
eliminate_dead_logic
if {$::env(REMOVE_ABC_BUFFERS)} {
    remove_buffers
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set tie_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_tie* [$master getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
                if {$loads > 1} {
                    set tie_area [expr {$tie_area + ($loads - 1) * $area}]
                }
            }
        }
    }
}
set design_area [expr {$cell_area + $tie_area + $macro_area}]

# Outline rule
# Revision A is 2.5 times as wide as tall at 51%. Revision B keeps the height
# and gives up an east strip that takes it to 56%. If that left B narrower
# than 2,340 um, which its macros and halos need, B is held at 2,340 um and the
# height follows from the area, up to 2.6:1 for A.
set row_height 3.78
set site_width 0.48
set utilization_a 0.51
set utilization_b 0.56
set aspect 2.5
set aspect_limit 2.6
set width_b_floor 2340.0

set height [expr {sqrt($design_area / $utilization_a / $aspect)}]
set width_b [expr {$design_area / $utilization_b / $height}]
set held 0
if {$width_b < $width_b_floor} {
    set held 1
    set width_b $width_b_floor
    set height [expr {$design_area / $utilization_b / $width_b}]
}
set height [expr {round($height / $row_height) * $row_height}]
set width_a [expr {round($design_area / $utilization_a / $height / $site_width) * $site_width}]
set width_b [expr {round($design_area / $utilization_b / $height / $site_width) * $site_width}]
if {$held && $width_b < $width_b_floor} {
    set width_b [expr {ceil($width_b_floor / $site_width) * $site_width}]
}
if {$width_a / $height > $aspect_limit} {
    utl::error FLW 901 [format "revision A would be %.2f:1, over the limit of %.1f:1" [expr {$width_a / $height}] $aspect_limit]
}

# Die
# Pins sit on the die edge, one row and ten sites outside the core.
set margin_x [expr {10 * $site_width}]
set margin_y $row_height
set width [expr {$::env(REVISION) eq "b" ? $width_b : $width_a}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]

# Record
set lines {}
lappend lines [format "cell area (after buffer removal)  %12.1f um2" $cell_area]
lappend lines [format "tie cells to be split              %12.1f um2" $tie_area]
lappend lines [format "macro area                         %12.1f um2" $macro_area]
lappend lines [format "design area                        %12.1f um2" $design_area]
lappend lines [format "core height                        %12.2f um" $height]
lappend lines [format "revision A core width              %12.2f um  (%.3f:1, %.2f%%)" $width_a [expr {$width_a / $height}] [expr {100.0 * $design_area / $width_a / $height}]]
lappend lines [format "revision B core width              %12.2f um  (%.3f:1, %.2f%%)%s" $width_b [expr {$width_b / $height}] [expr {100.0 * $design_area / $width_b / $height}] [expr {$held ? ", held at the floor" : ""}]]
lappend lines [format "revision B strip                   %12.2f um" [expr {$width_a - $width_b}]]
lappend lines "revision $::env(REVISION) core area  $::env(CORE_AREA)"
lappend lines "revision $::env(REVISION) die area   $::env(DIE_AREA)"
set report [open $::env(REPORTS_DIR)/outline.rpt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
