# Clock-pin slew after the tree
# Run through the ORFS 'run' target with CHECK_ODB naming a database in
# RESULTS_DIR. Wires are estimated from placement, or taken from the global
# route where the database has one.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
source $::env(LAYER_PARASITICS_FILE)
unset -nocomplain ::env(FLOW_TEST_PINS_FREE)
set ::clock_tree_built 1
read_sdc [file dirname $::env(BLOCK_SDC_FILE)]/func.sdc
if {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# The slow corner gives the largest slew of the corners loaded.
set limit 0.150
set slews {}
foreach pin [all_registers -clock_pins] {
    lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach entry $slews {
    if {[lindex $entry 0] > $limit} {
        incr over
    }
}
puts [format "clock pins: %d, worst %.0f ps, %d over %.0f ps" [llength $slews] \
    [expr {1000 * [lindex $slews 0 0]}] $over [expr {1000 * $limit}]]
foreach entry [lrange $slews 0 9] {
    puts [format "  %6.0f ps  %s" [expr {1000 * [lindex $entry 0]}] [lindex $entry 1]]
}
