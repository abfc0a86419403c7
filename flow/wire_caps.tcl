# Estimated and extracted wire capacitance of every routed signal net
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set scene [sta::find_scene slow]
set names {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        lappend names [$net getName]
    }
}

proc wire_caps {names} {
    set caps {}
    foreach name $names {
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            utl::error FLW 970 "net $name is not in the timing graph"
        }
        lappend caps [$net wire_capacitance $::scene max]
    }
    return $caps
}

# The platform's estimate after a fresh global route, then the extraction
global_route -allow_congestion
estimate_parasitics -global_routing
set estimated [wire_caps $names]
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
set extracted [wire_caps $names]

set out [open $::env(WIRE_CAPS) w]
foreach name $names estimate $estimated extract $extracted {
    puts $out "$name $estimate $extract"
}
close $out
utl::info FLW 971 "[llength $names] nets written to $::env(WIRE_CAPS)"
