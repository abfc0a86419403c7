# Starting and final utilization of both revisions
# openroad -exit -no_init -threads 1 scripts/check_utilization.tcl, with START_ODB_A,
# FINAL_ODB_A, START_ODB_B and FINAL_ODB_B to name other databases. CHECK_CASE may
# name a script that damages them first.
set what "starting and final utilization"
set results build/flow/results/ihp-sg13g2/rfi_canceller
set targets {a 51.0 b 56.0}
set paths {}
foreach revision {a b} {
    foreach {stage file} [list start $revision/2_1_floorplan.odb final ${revision}_eco/6_final.odb] {
        set variable [string toupper ${stage}_odb_$revision]
        if {[info exists ::env($variable)] && $::env($variable) ne ""} {
            dict set paths $revision $stage $::env($variable)
        } else {
            dict set paths $revision $stage $results/$file
        }
    }
}

set errors {}
try {
    # Databases
    set blocks {}
    foreach revision {a b} {
        foreach stage {start final} {
            set path [dict get $paths $revision $stage]
            if {![file readable $path]} {
                lappend errors "cannot read $path"
                continue
            }
            set database [odb::dbDatabase_create]
            if {[catch {odb::read_db $database $path} message]} {
                lappend errors "cannot read $path: $message"
                continue
            }
            if {[$database getChip] eq "NULL"} {
                lappend errors "$path holds no design"
                continue
            }
            dict set blocks $revision $stage [[$database getChip] getBlock]
        }
    }

    if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
        puts "damaged by $::env(CHECK_CASE)"
        if {[catch {source $::env(CHECK_CASE)} message]} {
            lappend errors "case $::env(CHECK_CASE) failed: $message"
        }
    }

    # Area sums
    # Every instance counts at its master's area, macros included, as in
    # OpenROAD's design area, except masters of class CORE SPACER. Those are the
    # fill cells, and the decap cells, which the flow does not place. The
    # floorplan database has none yet and holds the netlist after dead logic and
    # synthesis buffers are removed and the tie cells are split.
    puts [format "%-8s %-6s %12s %12s %13s %8s %7s  %s" revision stage "cells um2" "macros um2" "core um2" percent target database]
    set figures {}
    dict for {revision stages} $blocks {
        dict for {stage block} $stages {
            set dbu [$block getDbUnitsPerMicron]
            set cell_area 0.0
            set macro_area 0.0
            set left_out {}
            foreach inst [$block getInsts] {
                set master [$inst getMaster]
                if {[$master getType] eq "CORE_SPACER"} {
                    dict incr left_out [$master getName]
                    continue
                }
                set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
                if {[$master isBlock]} {
                    set macro_area [expr {$macro_area + $area}]
                } else {
                    set cell_area [expr {$cell_area + $area}]
                }
            }
            set core [$block getCoreArea]
            set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
            if {$core_area <= 0.0} {
                lappend errors "revision $revision $stage has no core area"
                continue
            }
            if {$cell_area == 0.0 || $macro_area == 0.0} {
                lappend errors "revision $revision $stage has no standard cells or no macros"
            }
            set percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
            dict set figures $revision $stage $percent
            set target [expr {$stage eq "start" ? [format "%.0f%%" [dict get $targets $revision]] : "-"}]
            puts [format "%-8s %-6s %12.1f %12.1f %13.1f %7.2f%% %7s  %s" $revision $stage $cell_area $macro_area \
                $core_area $percent $target [dict get $paths $revision $stage]]
            dict for {master count} $left_out {
                puts [format "%17s %d %s left out" "" $count $master]
            }
        }
    }

    # Targets
    # They are whole percents, so a starting figure meets its target when it
    # rounds to it, as the floorplan report prints it.
    foreach revision {a b} {
        if {![dict exists $figures $revision start]} continue
        set percent [dict get $figures $revision start]
        set target [dict get $targets $revision]
        if {round($percent) != round($target)} {
            lappend errors [format "revision %s starts at %.2f%%, target %.0f%%" $revision $percent $target]
        }
    }
} on error {message} {
    puts "FAIL $what: $message"
    exit 1
}

set summary {}
foreach revision {a b} {
    set words {}
    foreach stage {start final} {
        lappend words [expr {[dict exists $figures $revision $stage] ? [format "%.2f%%" [dict get $figures $revision $stage]] : "unknown"}]
    }
    lappend summary "$revision [join $words { to }]"
}
if {[llength $errors]} {
    puts "FAIL $what: [join $errors {; }]"
    exit 1
}
puts "PASS $what, [join $summary {, }]"
