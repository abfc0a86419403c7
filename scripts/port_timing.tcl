# Port arcs of a Liberty view beside sign-off's timing of the same ports, and clock insertion per corner
# tclsh scripts/port_timing.tcl REVISION (a or b), after make views and signoff
set revision [lindex $argv 0]
set handoff build/handoff/rfi_canceller_$revision
set signoff build/signoff/rfi_canceller_$revision
set slow slow_1p08V_125C

proc read_file {path} {
    if {![file readable $path]} {
        puts "FAIL cannot read $path"
        exit 1
    }
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# Liberty: timing groups by pin, each with its type, related pin and tables
proc read_liberty {path} {
    set arcs [dict create]
    set pin ""
    set depth 0
    set arc_depth -1
    foreach line [split [read_file $path] \n] {
        set line [string trim $line]
        if {[regexp {^pin\("([^"]+)"\) \{$} $line -> pin]} {
        } elseif {$line eq "timing() \{"} {
            set arc [dict create related ""]
            set arc_depth $depth
        } elseif {[regexp {^related_pin : "(\S+)";$} $line -> related]} {
            dict set arc related $related
        } elseif {[regexp {^timing_type : (\S+);$} $line -> type]} {
            dict set arc type $type
        } elseif {[regexp {^(\w+)\((scalar|\w+)\) \{$} $line -> table]} {
            dict set arc $table index {0}
        } elseif {[regexp {^index_1\("([^"]+)"\);$} $line -> values]} {
            dict set arc $table index [split [string map {" " ""} $values] ,]
        } elseif {[regexp {^values\("([^"]+)"\);$} $line -> values]} {
            dict set arc $table values [split [string map {" " ""} $values] ,]
        }
        incr depth [expr {[string length $line] - [string length [string map {"\{" ""} $line]]}]
        incr depth [expr {[string length [string map {"\}" ""} $line]] - [string length $line]}]
        if {$depth == $arc_depth} {
            dict lappend arcs $pin $arc
            set arc_depth -1
        }
    }
    return $arcs
}

# Table value at one load, linear between the points
proc at_load {table load} {
    set index [dict get $table index]
    set values [dict get $table values]
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    for {set i 0} {$i < [llength $index] - 2 && $load > [lindex $index $i+1]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index $i+1]
    set y0 [lindex $values $i]
    set y1 [lindex $values $i+1]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Worst of rise and fall for one pin, arc type and related clock
proc arc_value {arcs pin type clock load} {
    set worst ""
    if {![dict exists $arcs $pin]} {
        return ""
    }
    foreach arc [dict get $arcs $pin] {
        if {[dict get $arc type] ne $type || [dict get $arc related] ne $clock} continue
        foreach table {rise_constraint fall_constraint cell_rise cell_fall} {
            if {![dict exists $arc $table values]} continue
            set value [at_load [dict get $arc $table] $load]
            if {$worst eq "" || $value > $worst} {
                set worst $value
            }
        }
    }
    return $worst
}

# Port groups
proc group_of {port direction clock} {
    regexp {^([a-z]+)_} $port -> family
    return "$family $direction, $clock"
}

set arcs [read_liberty $handoff/rfi_canceller_slow.lib]
set folder $signoff/timing/func/$slow
set sdc [read_file $folder/effective.sdc]
set facts [split [read_file $folder/sta.tsv] \n]

# Clocks, references, derates and port budgets as sign-off read them
foreach line $facts {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        clock { set period([lindex $fields 1]) [lindex $fields 2] }
        reference { set reference([lindex $fields 1]) [lindex $fields 3] }
    }
}
regexp {set_timing_derate -early ([0-9.]+)} $sdc -> early
regexp {set_timing_derate -late ([0-9.]+)} $sdc -> late
foreach {whole kind value clock bound port} [regexp -all -inline \
    {set_(input|output)_delay ([0-9.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max)[^\n]*\[get_ports \{([^\}]+)\}\]} $sdc] {
    dict set budget $port clock $clock
    dict set budget $port direction $kind
    dict set budget $port $bound $value
}
foreach {whole clock uncertainty} [regexp -all -inline {set_clock_uncertainty -setup ([0-9.]+) (\w+)} $sdc] {
    set setup_uncertainty($uncertainty) $clock
}
# The written SDC gives loads in fF, the views' tables in pF.
foreach {whole load port} [regexp -all -inline {set_load -pin_load ([0-9.]+) \[get_ports \{([^\}]+)\}\]} $sdc] {
    if {[dict exists $budget $port]} {
        dict set budget $port load [expr {$load / 1000.0}]
    }
}

# Worst slack of each port from sign-off's endpoint list
set slack [dict create]
foreach line $facts {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} continue
    lassign $fields - bound check - value endpoint startpoint
    switch $check {
        setup { set key [list $startpoint setup] }
        hold { set key [list $startpoint hold] }
        "output setup" { set key [list $endpoint output] }
        default { continue }
    }
    if {![dict exists $budget [lindex $key 0]]} continue
    if {![dict exists $slack $key] || $value < [dict get $slack $key]} {
        dict set slack $key $value
    }
}

# A port's requirement at the block's clock pin, as sign-off timed it. The
# budget counts from the reference register's arrival, which OpenSTA derates
# late for setup and for outputs and early for hold.
set rows [dict create]
dict for {port entry} $budget {
    set clock [dict get $entry clock]
    set edge $period($clock)
    set mean $reference($clock)
    set group [group_of $port [dict get $entry direction] $clock]
    if {[dict get $entry direction] eq "input"} {
        set checks [list setup setup_rising hold hold_rising]
        set load 0
    } else {
        set checks [list output rising_edge]
        set load [expr {[dict exists $entry load] ? [dict get $entry load] : 0}]
    }
    foreach {check type} $checks {
        if {![dict exists $slack [list $port $check]]} continue
        set value [dict get $slack [list $port $check]]
        switch $check {
            setup { set figure [expr {$edge - $late * $mean - [dict get $entry max] - $value}] }
            hold { set figure [expr {$early * $mean + [dict get $entry min] - $value}] }
            output {
                set uncertainty [expr {[info exists setup_uncertainty($clock)] ? $setup_uncertainty($clock) : 0}]
                set figure [expr {$edge + $late * $mean - [dict get $entry max] - $uncertainty - $value}]
            }
        }
        set model [arc_value $arcs $port $type $clock $load]
        if {$model eq ""} {
            puts "FAIL no $type arc of $port against $clock in $handoff/rfi_canceller_slow.lib"
            exit 1
        }
        dict lappend rows [list $group $check] [list $port $model $figure]
    }
}

puts "Port timing at $slow, func, revision $revision (ns at the block's clock pin)"
puts [format "%-22s %-7s %5s  %-16s %8s  %-16s %8s  %s" group check ports "worst in Liberty" "" "worst in sign-off" "" "sign-off - Liberty, per port"]
foreach key [lsort [dict keys $rows]] {
    lassign $key group check
    set entries [dict get $rows $key]
    set model_worst [lindex [lsort -real -decreasing -index 1 $entries] 0]
    set signoff_worst [lindex [lsort -real -decreasing -index 2 $entries] 0]
    set differences [lsort -real [lmap entry $entries {expr {[lindex $entry 2] - [lindex $entry 1]}}]]
    puts [format "%-22s %-7s %5d  %-16s %8.3f  %-16s %8.3f  %.3f to %.3f" $group $check [llength $entries] \
        [lindex $model_worst 0] [lindex $model_worst 1] [lindex $signoff_worst 0] [lindex $signoff_worst 2] \
        [lindex $differences 0] [lindex $differences end]]
}

# Clock insertion at the registers, one corner per sign-off session, and the
# clock tree paths that each corner's view gives
puts ""
puts "Clock insertion, revision $revision (ns)"
puts [format "%-16s %-5s %9s %9s %9s   %s" corner clock "first" mean "last" "view min, max"]
foreach view {slow typ fast} {
    set folders [glob -nocomplain -directory $signoff/timing/func ${view}_*]
    if {[llength $folders] != 1} {
        puts "FAIL no single $view corner in $signoff/timing/func"
        exit 1
    }
    set folder [lindex $folders 0]
    array unset arrivals
    foreach line [split [read_file $folder/sta.tsv] \n] {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "sink"} {
            lappend arrivals([lindex $fields 1]) [lindex $fields 3]
        }
    }
    set view_arcs [read_liberty $handoff/rfi_canceller_$view.lib]
    foreach clock {clk pclk} {
        set sorted [lsort -real $arrivals($clock)]
        set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
        set tree {}
        foreach {type pick} {min_clock_tree_path min max_clock_tree_path max} {
            foreach arc [dict get $view_arcs $clock] {
                if {[dict get $arc type] eq $type} {
                    lappend tree [format %.3f [tcl::mathfunc::$pick [dict get $arc cell_rise values] [dict get $arc cell_fall values]]]
                }
            }
        }
        puts [format "%-16s %-5s %9.3f %9.3f %9.3f   %s" [file tail $folder] $clock [lindex $sorted 0] $mean [lindex $sorted end] [join $tree ", "]]
    }
}
