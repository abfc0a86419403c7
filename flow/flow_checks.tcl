# Flow gate on a placed database: constraints of both modes, macros and supplies
# Run through the ORFS 'run' target, with CHECK_ODB naming a file of RESULTS_DIR
# and CHECK_MODE the mode. CHECK_CASE may name a script that damages the
# constraints or the design after the SDC is read.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
source $::env(LAYER_PARASITICS_FILE)

set passed 0
set failed 0
proc verdict {name problems} {
    if {[llength $problems]} {
        puts "FAIL $name"
        foreach problem [lrange $problems 0 19] {
            puts "  $problem"
        }
        if {[llength $problems] > 20} {
            puts "  ... [expr {[llength $problems] - 20}] more"
        }
        incr ::failed
    } else {
        puts "PASS $name"
        incr ::passed
    }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints
# Each object query of the SDC must find something, and every endpoint must
# be constrained. The modes are read as sign-off reads them, with the test
# pins held by case analysis and the tree taken as built.
unset -nocomplain ::env(FLOW_TEST_PINS_FREE)
set ::clock_tree_built 1
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command unchecked_$command
    proc $command {args} [string map [list COMMAND $command] {
        if {![llength [lsearch -all -glob $args -*]]} {
            foreach pattern [concat {*}$args] {
                if {![llength [unchecked_COMMAND -quiet $pattern]]} {
                    lappend ::unmatched "COMMAND $pattern"
                }
            }
        }
        set found [unchecked_COMMAND {*}$args]
        if {![llength $found]} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
set mode $::env(CHECK_MODE)
read_sdc [file dirname $::env(BLOCK_SDC_FILE)]/$mode.sdc
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "damaged by $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}
verdict "$mode: every query matches" $::unmatched

# Inputs without an input delay are left to sign-off, because the reset pins
# are asynchronous and have none. OpenSTA also lists the data pin that a
# reset pin reaches through the test_mode bypass as unconstrained, although
# its set_max_delay times it, so an endpoint counts only if no path to it is
# timed.
set problems {}
foreach error [sta::check_timing_cmd 0 1 1 1 0 1 1] {
    lappend problems [lindex $error 0] {*}[lrange $error 1 end]
}
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    foreach endpoint [lrange $error 1 end] {
        set pins [unchecked_get_pins -quiet $endpoint]
        if {![llength $pins] || ![llength [find_timing_paths -to $pins -group_path_count 1]]} {
            lappend problems "unconstrained endpoint $endpoint"
        }
    }
}
verdict "$mode: check_setup clean" $problems

# Macros
# Placed and fixed, inside the core, on the manufacturing grid, clear of one
# another.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
set problems {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend problems "$name at ($x, $y) is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
if {![llength $macros]} {
    lappend problems "no macro found"
}
verdict "macros legal" $problems

# Supplies
# Every supply pin of every instance is on VDD or VSS, and the grid reaches
# them all.
set problems {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        } elseif {[$net getSigType] ne $type} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} result] || !$result} {
        lappend problems "check_power_grid -net $net failed: $result"
    }
}
verdict "supplies connected" $problems

puts "$::passed passed, $::failed failed"
if {$::failed} {
    exit 1
}
