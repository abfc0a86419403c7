# Pins of revision B held against revision A
# REFERENCE_ODB=a.odb REVISED_ODB=b.odb openroad -exit -no_init -threads 1 scripts/check_pins.tcl
# CHECK_CASE may name a script that damages either database first.
set what "pins of revision B against revision A"
set results build/flow/results/ihp-sg13g2/rfi_canceller
set paths [dict create reference $results/a_eco/6_final.odb revised $results/b_eco/6_final.odb]
foreach {side variable} {reference REFERENCE_ODB revised REVISED_ODB} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        dict set paths $side $::env($variable)
    }
}

# Signal pins by name, with the die edges that their shapes touch and the
# shapes themselves in database units
proc pin_table {block} {
    set die [$block getDieArea]
    set table {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set edges {}
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set layer [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
                lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {[$box xMin] == [$die xMin]} { dict set edges west 1 }
                if {[$box xMax] == [$die xMax]} { dict set edges east 1 }
                if {[$box yMin] == [$die yMin]} { dict set edges south 1 }
                if {[$box yMax] == [$die yMax]} { dict set edges north 1 }
            }
        }
        dict set table [$bterm getName] [dict create edges [lsort [dict keys $edges]] boxes [lsort $boxes]]
    }
    return $table
}

proc shapes_text {boxes dbu} {
    set words {}
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        lappend words [format "%s (%.3f %.3f %.3f %.3f)" $layer \
            [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
            [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
    }
    return [join $words ", "]
}

set failed {}
proc verdict {name problems {note ""}} {
    if {[llength $problems]} {
        puts "BAD   $name$note"
        foreach problem [lrange $problems 0 19] {
            puts "      $problem"
        }
        if {[llength $problems] > 20} {
            puts "      ... [expr {[llength $problems] - 20}] more"
        }
        lappend ::failed $name
    } else {
        puts "ok    $name$note"
    }
}

try {
    # Databases
    foreach side {reference revised} {
        set path [dict get $paths $side]
        if {![file readable $path]} {
            error "cannot read the $side database $path"
        }
        set database [odb::dbDatabase_create]
        odb::read_db $database $path
        set chip [$database getChip]
        if {$chip eq "NULL"} {
            error "$path holds no design"
        }
        set $side [$chip getBlock]
    }
    set dbu [$reference getDbUnitsPerMicron]
    if {[$revised getDbUnitsPerMicron] != $dbu} {
        error "the databases use different units"
    }

    if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
        puts "damaged by $::env(CHECK_CASE)"
        source $::env(CHECK_CASE)
    }

    # Pin tables
    foreach side {reference revised} {
        set pins($side) [pin_table [set $side]]
        set counts {}
        dict for {name pin} $pins($side) {
            foreach edge [dict get $pin edges] {
                dict incr counts $edge
            }
        }
        set summary {}
        foreach edge {west south east north} {
            lappend summary "[expr {[dict exists $counts $edge] ? [dict get $counts $edge] : 0}] $edge"
        }
        puts [format "%-9s %s: %d signal pins, %s" $side [dict get $paths $side] \
            [dict size $pins($side)] [join $summary ", "]]
    }

    # Pin names
    set problems {}
    foreach {side other} {reference revised revised reference} {
        dict for {name pin} $pins($side) {
            if {![dict exists $pins($other) $name]} {
                lappend problems "$name is only in the $side"
            }
        }
    }
    verdict "same signal pins" $problems

    # Edges
    # Every pin must touch exactly one die edge, or it cannot be compared.
    set problems {}
    foreach side {reference revised} {
        dict for {name pin} $pins($side) {
            set edges [dict get $pin edges]
            if {![llength $edges]} {
                lappend problems "$name touches no die edge in the $side"
            } elseif {[llength $edges] > 1} {
                lappend problems "$name touches the [join $edges { and }] edges in the $side"
            }
        }
    }
    foreach edge {west south east} {
        set count 0
        dict for {name pin} $pins(reference) {
            if {[dict get $pin edges] eq $edge} {
                incr count
            }
        }
        if {!$count} {
            lappend problems "no $edge pins in the reference"
        }
    }
    verdict "one die edge per pin" $problems

    set problems {}
    foreach side {reference revised} {
        dict for {name pin} $pins($side) {
            if {"north" in [dict get $pin edges]} {
                lappend problems "$name is on the north edge in the $side: [shapes_text [dict get $pin boxes] $dbu]"
            }
        }
    }
    verdict "north edge clear" $problems

    # West and south pins
    # Shapes are compared box for box in database units, layer included.
    set problems {}
    set compared 0
    dict for {name pin} $pins(reference) {
        set edge [dict get $pin edges]
        if {$edge ni {west south} || ![dict exists $pins(revised) $name]} continue
        incr compared
        set revised_pin [dict get $pins(revised) $name]
        if {[dict get $revised_pin boxes] ne [dict get $pin boxes]} {
            lappend problems "$name is [shapes_text [dict get $revised_pin boxes] $dbu], reference [shapes_text [dict get $pin boxes] $dbu]"
        } elseif {[dict get $revised_pin edges] ne $edge} {
            lappend problems "$name is not on the revised $edge edge"
        }
    }
    dict for {name pin} $pins(revised) {
        set edge [dict get $pin edges]
        if {$edge in {west south} && [dict exists $pins(reference) $name] && [dict get $pins(reference) $name edges] ne $edge} {
            lappend problems "$name is on the $edge edge, reference [dict get $pins(reference) $name edges]"
        }
    }
    verdict "west and south pins unchanged" $problems ", $compared compared"

    # Revision B's strip
    # It starts at the revised core's east edge.
    set strip_west [[$revised getCoreArea] xMax]
    set problems {}
    dict for {name pin} $pins(reference) {
        if {[dict get $pin edges] ni {west south}} continue
        foreach box [dict get $pin boxes] {
            if {[lindex $box 3] > $strip_west} {
                lappend problems [format "%s reaches x = %.3f um, the strip starts at %.3f um" $name \
                    [expr {double([lindex $box 3]) / $dbu}] [expr {double($strip_west) / $dbu}]]
                break
            }
        }
    }
    verdict "reference west and south pins clear of the strip" $problems [format ", east of %.3f um" [expr {double($strip_west) / $dbu}]]

    # East pins
    # Same names in the same order from south to north, and the same y extent
    # of every shape. The x positions follow the new edge.
    set problems {}
    foreach side {reference revised} {
        set order {}
        dict for {name pin} $pins($side) {
            if {[dict get $pin edges] eq "east"} {
                set bottom [lindex [lsort -integer [lmap box [dict get $pin boxes] {lindex $box 2}]] 0]
                lappend order [list $name $bottom]
            }
        }
        set east($side) [lmap entry [lsort -integer -index 1 $order] {lindex $entry 0}]
    }
    foreach name $east(reference) {
        if {![dict exists $pins(revised) $name]} continue
        set revised_pin [dict get $pins(revised) $name]
        if {[dict get $revised_pin edges] ne "east"} {
            lappend problems "$name is not on the revised east edge: [shapes_text [dict get $revised_pin boxes] $dbu]"
            continue
        }
        set heights [lmap box [dict get $pins(reference) $name boxes] {list [lindex $box 2] [lindex $box 4]}]
        set revised_heights [lmap box [dict get $revised_pin boxes] {list [lindex $box 2] [lindex $box 4]}]
        if {$revised_heights ne $heights} {
            lappend problems "$name is at y [shapes_text [dict get $revised_pin boxes] $dbu], reference [shapes_text [dict get $pins(reference) $name boxes] $dbu]"
        }
    }
    if {$east(revised) ne $east(reference)} {
        for {set i 0} {$i < max([llength $east(reference)], [llength $east(revised)])} {incr i} {
            if {[lindex $east(reference) $i] ne [lindex $east(revised) $i]} {
                lappend problems "east pin $i from the south is [lindex $east(revised) $i], reference [lindex $east(reference) $i]"
                break
            }
        }
    }
    verdict "east pins in order at the same heights" $problems ", [llength $east(reference)] compared"
} on error {message} {
    puts "FAIL $what: $message"
    exit 1
}

if {[llength $failed]} {
    puts "FAIL $what: [join $failed {; }]"
    exit 1
}
puts "PASS $what"
