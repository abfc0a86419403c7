# Notch mend on the routed layout
# The router sees a via's enclosure and the wire leaving it as separate
# shapes, and can leave a notch in their outline that the kit's deck finds
# and its own check passes. A notch inside one net is filled with the net's
# own metal: the bounding box of its via enclosures and short wire pieces at
# the marker. Wires that run on are left out, since their length would widen
# the patch into a neighbour's space. Any other marker stops the stage.
foreach input [list $::env(MEND_SOURCE) $::env(DRC_MARKERS)] {
    if {![file readable $input]} {
        utl::error FLW 980 "mend input $input is missing"
    }
}

read_db $::env(MEND_SOURCE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Markers
set markers {}
set handle [open $::env(DRC_MARKERS)]
foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^(M[1-5]\.b) edge-pair ((?:-?[0-9.]+ ){7}-?[0-9.]+)$} $line -> rule numbers]} {
        utl::error FLW 981 "no mend for the marker '$line'"
    }
    set coords {}
    foreach value $numbers {
        lappend coords [expr {round($value * $dbu)}]
    }
    lappend markers [list $rule $coords]
}
close $handle
utl::info FLW 982 "[llength $markers] markers to mend"

# Rectangles of one net's wire on one layer, each with its length along the wire
proc net_rects {net layer} {
    set rects {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $rects
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [[$shape getVia] getTechVia]
                }
                lassign [$shape getViaXY] x y
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] ne $layer} continue
                    lappend rects [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] 0]
                }
            } elseif {[$shape getTechLayer] eq $layer} {
                set length [expr {max([$shape getDX], [$shape getDY])}]
                lappend rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $length]
            }
        }
    }
    return $rects
}

proc touches {rect x0 y0 x1 y1} {
    lassign $rect left bottom right top
    return [expr {$left <= $x1 && $right >= $x0 && $bottom <= $y1 && $top >= $y0}]
}

# Owner of each marker
# A marker belongs to the net whose shapes on its layer touch both of its
# edges. Every wire is decoded once for each layer that has markers.
proc corner_box {x0 y0 x1 y1} {
    return [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
}

set owners [lrepeat [llength $markers] ""]
foreach rule [lsort -unique [lmap marker $markers {lindex $marker 0}]] {
    set layer [$tech findLayer [string map {M Metal .b ""} $rule]]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set rects [net_rects $net $layer]
        if {$rects eq ""} continue
        set index -1
        foreach marker $markers {
            incr index
            if {[lindex $marker 0] ne $rule} continue
            lassign [lindex $marker 1] ax0 ay0 ax1 ay1 bx0 by0 bx1 by1
            set first 0
            set second 0
            foreach rect $rects {
                if {[touches $rect {*}[corner_box $ax0 $ay0 $ax1 $ay1]]} {
                    set first 1
                }
                if {[touches $rect {*}[corner_box $bx0 $by0 $bx1 $by1]]} {
                    set second 1
                }
            }
            if {$first && $second} {
                lset owners $index [concat [lindex $owners $index] [list $net]]
            }
        }
    }
}

# Patches
set patched 0
foreach marker $markers nets $owners {
    lassign $marker rule coords
    lassign $coords ax0 ay0 ax1 ay1 bx0 by0 bx1 by1
    set area [list [expr {min($ax0, $ax1, $bx0, $bx1)}] [expr {min($ay0, $ay1, $by0, $by1)}] \
        [expr {max($ax0, $ax1, $bx0, $bx1)}] [expr {max($ay0, $ay1, $by0, $by1)}]]
    if {[llength $nets] != 1} {
        utl::error FLW 983 "$rule marker at $area (dbu) is not a notch of one net ([llength $nets] nets touch both edges)"
    }
    set owner [lindex $nets 0]
    set layer [$tech findLayer [string map {M Metal .b ""} $rule]]
    set rects [net_rects $owner $layer]

    # Enclosures and pieces up to three wire widths long
    set longest [expr {3 * [$layer getWidth]}]
    set patch {}
    foreach rect $rects {
        if {![touches $rect {*}$area] || [lindex $rect 4] > $longest} continue
        if {$patch eq ""} {
            set patch [lrange $rect 0 3]
            continue
        }
        lassign $patch left bottom right top
        lassign $rect x0 y0 x1 y1
        set patch [list [expr {min($left, $x0)}] [expr {min($bottom, $y0)}] [expr {max($right, $x1)}] [expr {max($top, $y1)}]]
    }
    if {$patch eq ""} {
        utl::error FLW 984 "$rule marker at $area (dbu) on [$owner getName] has no short piece to square off"
    }

    lassign $patch left bottom right top
    set x [expr {($left + $right) / 2}]
    set y [expr {($bottom + $top) / 2}]
    set encoder [odb::dbWireEncoder]
    $encoder append [$owner getWire]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x $y
    $encoder addRect [expr {$left - $x}] [expr {$bottom - $y}] [expr {$right - $x}] [expr {$top - $y}]
    $encoder end
    utl::info FLW 985 "[$owner getName]: [$layer getName] patch $patch (dbu) for the $rule marker at $area"
    incr patched
}

# The database is written under a temporary name and then renamed, so that a
# crash never leaves a complete-looking result for make.
if {$patched > 0} {
    write_db $::env(MEND_RESULT).tmp
    file rename -force $::env(MEND_RESULT).tmp $::env(MEND_RESULT)
}
