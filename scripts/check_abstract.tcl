# Revision B's LEF abstract held against revision A's, as the east neighbour accepts it
# tclsh scripts/check_abstract.tcl A.lef B.lef
# CHECK_CASE may name a script that writes a damaged copy of either file first.
set what "abstract of revision B against revision A"
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layer TopMetal1
set block_layers [concat $signal_layers [list $supply_layer]]

# Line by line reading of the LEF that write_abstract_lef gives. Any other
# statement stops the check, because a shape that is not understood cannot be
# judged.
proc read_lef {path} {
    if {![file readable $path]} {
        error "cannot read $path"
    }
    set file [open $path]
    set lines [split [read $file] \n]
    close $file

    set state top
    set dbu ""
    set macro ""
    set size {}
    set pins [dict create]
    set obstructions {}
    set number {-?[0-9]+(?:\.[0-9]+)?}
    set ended 0
    set line_number 0
    foreach line $lines {
        incr line_number
        set text [string trim [regsub {#.*$} $line ""]]
        if {$text eq ""} continue
        if {$ended} {
            error "$path line $line_number: text after END LIBRARY: $text"
        }
        set known 1
        switch $state {
            top {
                if {[regexp {^VERSION \S+ ;$} $text] || [regexp {^BUSBITCHARS "\S+" ;$} $text]
                    || [regexp {^DIVIDERCHAR "\S" ;$} $text]} {
                } elseif {$text eq "UNITS"} {
                    set state units
                } elseif {[regexp {^MACRO (\S+)$} $text -> name] && $macro eq ""} {
                    if {$dbu eq ""} {
                        error "$path line $line_number: MACRO before UNITS"
                    }
                    set macro $name
                    set state macro
                } elseif {$text eq "END LIBRARY"} {
                    set ended 1
                } else {
                    set known 0
                }
            }
            units {
                if {[regexp {^DATABASE MICRONS ([0-9]+) ;$} $text -> dbu]} {
                } elseif {$text eq "END UNITS"} {
                    set state top
                } else {
                    set known 0
                }
            }
            macro {
                if {[regexp "^FOREIGN \\S+ 0 0 ;$" $text] || $text eq "CLASS BLOCK ;"} {
                } elseif {[regexp "^SIZE ($number) BY ($number) ;$" $text -> width height]} {
                    set size [list [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
                } elseif {[regexp {^PIN (\S+)$} $text -> pin]} {
                    if {[dict exists $pins $pin]} {
                        error "$path line $line_number: pin $pin given twice"
                    }
                    dict set pins $pin [dict create direction "" use "" shapes {}]
                    set state pin
                } elseif {$text eq "OBS"} {
                    set layer ""
                    set state obs
                } elseif {$text eq "END $macro"} {
                    set state top
                } else {
                    set known 0
                }
            }
            pin {
                if {[regexp {^DIRECTION (INPUT|OUTPUT|INOUT) ;$} $text -> direction]} {
                    dict set pins $pin direction $direction
                } elseif {[regexp {^USE (SIGNAL|CLOCK|POWER|GROUND) ;$} $text -> use]} {
                    dict set pins $pin use $use
                } elseif {$text eq "PORT"} {
                    set layer ""
                    set state port
                } elseif {$text eq "END $pin"} {
                    set state macro
                } else {
                    set known 0
                }
            }
            port - obs {
                if {[regexp {^LAYER (\S+) ;$} $text -> layer]} {
                } elseif {[regexp "^RECT +($number) +($number) +($number) +($number) ;$" $text -> x0 y0 x1 y1] && $layer ne ""} {
                    set box [list $layer]
                    foreach value [list $x0 $y0 $x1 $y1] {
                        lappend box [expr {round($value * $dbu)}]
                    }
                    if {$state eq "port"} {
                        dict with pins $pin { lappend shapes $box }
                    } else {
                        lappend obstructions $box
                    }
                } elseif {$text eq "END"} {
                    set state [expr {$state eq "port" ? "pin" : "macro"}]
                } else {
                    set known 0
                }
            }
        }
        if {!$known} {
            error "$path line $line_number: unparsed line: $text"
        }
    }
    if {!$ended} {
        error "$path ends without END LIBRARY"
    }
    if {$macro eq "" || ![llength $size]} {
        error "$path has no macro with a size"
    }
    return [dict create path $path dbu $dbu macro $macro size $size pins $pins obstructions $obstructions]
}

# Helpers for the damaged cases
proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc write_copy {text name} {
    file mkdir $::scratch
    set path [file join $::scratch $name]
    set file [open $path w]
    puts -nonewline $file $text
    close $file
    return $path
}

# The text from "PIN name" to "END name"
proc pin_text {text name} {
    set start [string first "PIN $name\n" $text]
    set end [string first "END $name\n" $text $start]
    if {$start < 0 || $end < 0} {
        error "no pin $name to damage"
    }
    return [string range $text $start [expr {$end + [string length "END $name"] - 1}]]
}

proc replace_pin {text name block} {
    set old [pin_text $text $name]
    set start [string first $old $text]
    return [string replace $text $start [expr {$start + [string length $old] - 1}] $block]
}

proc um {value dbu} {
    format %.3f [expr {double($value) / $dbu}]
}

proc box_text {box dbu} {
    lassign $box layer x0 y0 x1 y1
    return "$layer ([um $x0 $dbu] [um $y0 $dbu] [um $x1 $dbu] [um $y1 $dbu])"
}

# Edges that a pin's shapes touch
proc pin_edges {pin size} {
    lassign $size width height
    set edges {}
    foreach box [dict get $pin shapes] {
        lassign $box layer x0 y0 x1 y1
        if {$x0 == 0} { dict set edges west 1 }
        if {$x1 == $width} { dict set edges east 1 }
        if {$y0 == 0} { dict set edges south 1 }
        if {$y1 == $height} { dict set edges north 1 }
    }
    return [lsort [dict keys $edges]]
}

proc is_supply {pin} {
    expr {[dict get $pin use] in {POWER GROUND}}
}

# Whether boxes on one layer cover a rectangle, by the grid of their edges
proc covers {boxes left bottom right top} {
    set xs [list $left $right]
    set ys [list $bottom $top]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        foreach x [list $x0 $x1] { if {$x > $left && $x < $right} { lappend xs $x } }
        foreach y [list $y0 $y1] { if {$y > $bottom && $y < $top} { lappend ys $y } }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
            set inside 0
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                return [list $x $y]
            }
        }
    }
    return {}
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
    if {[llength $argv] != 2} {
        error "usage: tclsh scripts/check_abstract.tcl A.lef B.lef"
    }
    lassign $argv reference revised

    if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
        set scratch build/abstract_cases/[file rootname [file tail $::env(CHECK_CASE)]]
        file delete -force $scratch
        puts "damaged by $::env(CHECK_CASE)"
        source $::env(CHECK_CASE)
    }

    # Abstracts
    foreach side {reference revised} {
        set lef($side) [read_lef [set $side]]
        set dbu [dict get $lef($side) dbu]
        lassign [dict get $lef($side) size] width height
        set supplies 0
        dict for {name pin} [dict get $lef($side) pins] {
            incr supplies [is_supply $pin]
        }
        puts [format "%-9s %s: %s, %s x %s um, %d signal pins, %d supply pins, %d obstruction shapes" \
            $side [dict get $lef($side) path] [dict get $lef($side) macro] [um $width $dbu] [um $height $dbu] \
            [expr {[dict size [dict get $lef($side) pins]] - $supplies}] $supplies \
            [llength [dict get $lef($side) obstructions]]]
    }
    set dbu [dict get $lef(reference) dbu]
    if {[dict get $lef(revised) dbu] != $dbu} {
        error "the abstracts use different database units"
    }
    lassign [dict get $lef(reference) size] reference_width reference_height
    lassign [dict get $lef(revised) size] revised_width revised_height

    # Content of each abstract

    set problems {}
    foreach side {reference revised} {
        dict for {name pin} [dict get $lef($side) pins] {
            if {[is_supply $pin]} continue
            if {[dict get $pin direction] eq "" || [dict get $pin use] eq ""} {
                lappend problems "$name in the $side has no direction or use"
            }
            if {![llength [dict get $pin shapes]]} {
                lappend problems "$name in the $side has no shape"
            }
            foreach box [dict get $pin shapes] {
                lassign $box layer x0 y0 x1 y1
                if {$layer ni $signal_layers} {
                    lappend problems "$name in the $side is on $layer"
                }
                if {$x1 <= $x0 || $y1 <= $y0} {
                    lappend problems "$name in the $side has an empty shape [box_text $box $dbu]"
                }
            }
        }
    }
    verdict "signal pins with a layer and a shape" $problems ", on [join $signal_layers {, }]"

    set problems {}
    foreach side {reference revised} {
        set pins [dict get $lef($side) pins]
        foreach {name use} {VDD POWER VSS GROUND} {
            if {![dict exists $pins $name]} {
                lappend problems "no $name in the $side"
                continue
            }
            set pin [dict get $pins $name]
            if {[dict get $pin use] ne $use} {
                lappend problems "$name in the $side has USE [dict get $pin use]"
            }
            if {![llength [dict get $pin shapes]]} {
                lappend problems "$name in the $side has no shape"
            }
            foreach box [dict get $pin shapes] {
                if {[lindex $box 0] ne $supply_layer} {
                    lappend problems "$name in the $side has [box_text $box $dbu]"
                }
            }
        }
        dict for {name pin} $pins {
            if {[is_supply $pin] && $name ni {VDD VSS}} {
                lappend problems "$name in the $side is a further supply pin"
            }
        }
    }
    verdict "supply pins VDD and VSS on $supply_layer" $problems

    # The obstructions must cover the full width, and from the south edge up to
    # the top of the supply straps, which span the core.
    set problems {}
    set notes {}
    foreach side {reference revised} {
        lassign [dict get $lef($side) size] width height
        set top 0
        foreach name {VDD VSS} {
            if {![dict exists $lef($side) pins $name]} continue
            foreach box [dict get $lef($side) pins $name shapes] {
                set top [expr {max($top, [lindex $box 4])}]
            }
        }
        if {!$top} {
            lappend problems "no supply strap in the $side to measure the core's height by"
            continue
        }
        set reach $height
        foreach layer $signal_layers {
            set boxes [lmap box [dict get $lef($side) obstructions] {
                if {[lindex $box 0] ne $layer} continue
                lrange $box 1 end
            }]
            if {![llength $boxes]} {
                lappend problems "no $layer obstruction in the $side"
                continue
            }
            set hole [covers $boxes 0 0 $width $top]
            if {[llength $hole]} {
                lappend problems "the $side's $layer obstruction leaves ([um [lindex $hole 0] $dbu] [um [lindex $hole 1] $dbu]) open"
            }
            set layer_top [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
            set reach [expr {min($reach, $layer_top)}]
        }
        lappend notes "$side to y = [um $reach $dbu] of [um $height $dbu] um"
    }
    verdict "obstructions on Metal1 to Metal5 over the block" $problems ", [join $notes {, }]"

    set problems {}
    foreach side {reference revised} {
        set boxes [dict get $lef($side) obstructions]
        dict for {name pin} [dict get $lef($side) pins] {
            foreach box [dict get $pin shapes] {
                lappend boxes $box
            }
        }
        foreach box $boxes {
            if {[lindex $box 0] ni $block_layers} {
                lappend problems "the $side has [box_text $box $dbu]"
            }
        }
    }
    verdict "nothing on TopMetal2" $problems ", only [join $block_layers {, }]"

    set problems {}
    foreach side {reference revised} {
        lassign [dict get $lef($side) size] width height
        set boxes [dict get $lef($side) obstructions]
        dict for {name pin} [dict get $lef($side) pins] {
            foreach box [dict get $pin shapes] {
                lappend boxes $box
            }
        }
        foreach box $boxes {
            lassign $box layer x0 y0 x1 y1
            if {$x0 < 0 || $y0 < 0 || $y1 > $height || ($side eq "reference" && $x1 > $width)} {
                lappend problems "the $side has [box_text $box $dbu] outside its outline"
            }
        }
    }
    verdict "shapes inside the outline" $problems

    # Outline
    set strip [expr {$reference_width - $revised_width}]
    set problems {}
    if {$revised_height != $reference_height} {
        lappend problems "revised height [um $revised_height $dbu] um, reference [um $reference_height $dbu] um"
    }
    if {$strip <= 0} {
        lappend problems "the strip is [um $strip $dbu] um wide: revised [um $revised_width $dbu] um, reference [um $reference_width $dbu] um"
    }
    if {[dict get $lef(revised) macro] ne [dict get $lef(reference) macro]} {
        lappend problems "macro [dict get $lef(revised) macro], reference [dict get $lef(reference) macro]"
    }
    verdict "outline: the reference less an east strip, at the same height" $problems \
        ", strip [um $strip $dbu] um wide, from x = [um $revised_width $dbu] um"

    # Revision B's strip
    set problems {}
    set boxes [lmap box [dict get $lef(revised) obstructions] { list obstruction $box }]
    dict for {name pin} [dict get $lef(revised) pins] {
        foreach box [dict get $pin shapes] {
            lappend boxes [list $name $box]
        }
    }
    foreach entry $boxes {
        lassign $entry owner box
        if {[lindex $box 3] > $revised_width} {
            lappend problems "$owner [box_text $box $dbu] reaches into the strip"
        }
    }
    verdict "revised shapes clear of the strip" $problems ", east of x = [um $revised_width $dbu] um"

    # Pins of both revisions
    set problems {}
    foreach {side other} {reference revised revised reference} {
        dict for {name pin} [dict get $lef($side) pins] {
            if {![dict exists $lef($other) pins $name]} {
                lappend problems "$name is only in the $side"
            }
        }
    }
    dict for {name pin} [dict get $lef(reference) pins] {
        if {![dict exists $lef(revised) pins $name]} continue
        foreach key {direction use} {
            if {[dict get $lef(revised) pins $name $key] ne [dict get $pin $key]} {
                lappend problems "$name has $key [dict get $lef(revised) pins $name $key], reference [dict get $pin $key]"
            }
        }
    }
    verdict "same pins, directions and uses" $problems ", [dict size [dict get $lef(reference) pins]] in the reference"

    # Every signal pin must touch exactly one edge, or it cannot be compared.
    set problems {}
    foreach side {reference revised} {
        set edge($side) [dict create]
        dict for {name pin} [dict get $lef($side) pins] {
            if {[is_supply $pin]} continue
            set edges [pin_edges $pin [dict get $lef($side) size]]
            dict set edge($side) $name $edges
            if {[llength $edges] != 1} {
                lappend problems "$name touches [expr {[llength $edges] ? [join $edges { and }] : {no edge}}] in the $side"
            }
        }
    }
    set counts {}
    foreach side {reference revised} {
        set count [dict create west 0 south 0 east 0 north 0]
        dict for {name edges} $edge($side) {
            foreach one $edges { dict incr count $one }
        }
        lappend counts "$side [join [lmap {key value} $count {list $value $key}] {, }]"
    }
    verdict "one edge per signal pin" $problems ": [join $counts {; }]"

    set problems {}
    foreach side {reference revised} {
        dict for {name edges} $edge($side) {
            if {"north" in $edges} {
                lappend problems "$name is on the north edge in the $side: [join [lmap box [dict get $lef($side) pins $name shapes] {box_text $box $dbu}] {, }]"
            }
        }
    }
    verdict "north edge clear" $problems

    # West and south pins, shape by shape in database units, layer included
    set problems {}
    set compared 0
    dict for {name edges} $edge(reference) {
        if {$edges ni {west south} || ![dict exists $edge(revised) $name]} continue
        incr compared
        set reference_shapes [lsort [dict get $lef(reference) pins $name shapes]]
        set revised_shapes [lsort [dict get $lef(revised) pins $name shapes]]
        if {$revised_shapes ne $reference_shapes} {
            lappend problems "$name is [join [lmap box $revised_shapes {box_text $box $dbu}] {, }], reference [join [lmap box $reference_shapes {box_text $box $dbu}] {, }]"
        } elseif {[dict get $edge(revised) $name] ne $edges} {
            lappend problems "$name is not on the revised $edges edge"
        }
    }
    dict for {name edges} $edge(revised) {
        if {$edges in {west south} && [dict exists $edge(reference) $name] && [dict get $edge(reference) $name] ne $edges} {
            lappend problems "$name is on the revised $edges edge, reference [dict get $edge(reference) $name]"
        }
    }
    verdict "west and south pins unchanged" $problems ", $compared compared"

    set problems {}
    dict for {name edges} $edge(reference) {
        if {$edges ni {west south}} continue
        foreach box [dict get $lef(reference) pins $name shapes] {
            if {[lindex $box 3] > $revised_width} {
                lappend problems "$name [box_text $box $dbu] reaches into the strip"
            }
        }
    }
    verdict "reference west and south pins clear of the strip" $problems

    # East pins: same names from south to north, each shape at the same y
    # extent and on the same layer, on the new edge
    set problems {}
    foreach side {reference revised} {
        set order {}
        dict for {name edges} $edge($side) {
            if {$edges ne "east"} continue
            set bottom [tcl::mathfunc::min {*}[lmap box [dict get $lef($side) pins $name shapes] {lindex $box 2}]]
            lappend order [list $name $bottom]
        }
        set east($side) [lmap entry [lsort -integer -index 1 $order] {lindex $entry 0}]
    }
    foreach name $east(reference) {
        if {![dict exists $edge(revised) $name]} continue
        if {[dict get $edge(revised) $name] ne "east"} {
            lappend problems "$name is not on the revised east edge: [join [lmap box [dict get $lef(revised) pins $name shapes] {box_text $box $dbu}] {, }]"
            continue
        }
        set heights [lsort [lmap box [dict get $lef(reference) pins $name shapes] {list [lindex $box 0] [lindex $box 2] [lindex $box 4]}]]
        set revised_heights [lsort [lmap box [dict get $lef(revised) pins $name shapes] {list [lindex $box 0] [lindex $box 2] [lindex $box 4]}]]
        if {$revised_heights ne $heights} {
            lappend problems "$name is [join [lmap box [dict get $lef(revised) pins $name shapes] {box_text $box $dbu}] {, }], reference [join [lmap box [dict get $lef(reference) pins $name shapes] {box_text $box $dbu}] {, }]"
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
    if {![llength $east(reference)]} {
        lappend problems "no east pins in the reference"
    }
    verdict "east pins in order at the same heights and layers" $problems ", [llength $east(reference)] compared"
} on error {message} {
    puts "FAIL $what: $message"
    exit 1
}

if {[llength $failed]} {
    puts "FAIL $what: [join $failed {; }]"
    exit 1
}
puts "PASS $what"
