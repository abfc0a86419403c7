# Timing at the slow corner by clock and by path class
# Run through the ORFS 'run' target with CHECK_ODB naming a database in
# RESULTS_DIR. Functional mode, constraints as sign-off reads them, wires
# from the global route where the database has one and estimated from
# placement otherwise, and the clock tree's own delays once it is built.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
source $::env(LAYER_PARASITICS_FILE)
unset -nocomplain ::env(FLOW_TEST_PINS_FREE)
if {[regexp {^[4-6]_} [file tail $::env(CHECK_ODB)]]} {
    set ::clock_tree_built 1
}
read_sdc [file dirname $::env(BLOCK_SDC_FILE)]/func.sdc
if {[grt::have_routes]} {
    set wires "global route"
    estimate_parasitics -global_routing
} else {
    set wires "placement"
    estimate_parasitics -placement
}

set corner slow
puts "Setup at the $corner corner, [file tail $::env(CHECK_ODB)], wires from $wires"
puts ""

# By clock
puts [format "%-6s %9s %10s %9s" clock "WNS ns" "TNS ns" failing]
foreach clock {clk pclk} {
    set ends [find_timing_paths -path_group $clock -corner $corner -sort_by_slack \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
    set tns 0.0
    foreach end $ends {
        set tns [expr {$tns + [get_property $end slack]}]
    }
    set worst [find_timing_paths -path_group $clock -corner $corner -group_path_count 1]
    set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
    puts [format "%-6s %9.3f %10.2f %9d" $clock $wns $tns [llength $ends]]
}
puts ""

# By path class
set srams_512 [get_cells {cap0.u_macro cap1.u_macro pers.u_macro}]
set srams_256 [get_cells {fft0.u_macro fft1.u_macro fft2.u_macro fft3.u_macro hist0.u_macro hist1.u_macro}]
set slots [get_cells g_slot*]
set fft [get_cells u_fft/*]
set inputs [get_ports {in_* apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* apb_pprot*}]
set outputs [get_ports {out_* apb_prdata* apb_pready apb_pslverr}]
set classes [list \
    "512-word SRAM read" [list -from $srams_512] \
    "256-word SRAM read" [list -from $srams_256] \
    "SRAM address and data" [list -to [concat $srams_512 $srams_256 [get_cells wtab.u_macro]]] \
    "twiddle table read" [list -from [get_cells wtab.u_macro]] \
    "slot loop" [list -from $slots -to $slots] \
    "slot to slot" [list -from [get_cells {g_slot?0?.u_slot/*}] -to [get_cells {g_slot?1?.u_slot/*}]] \
    "butterfly" [list -from $fft -to $fft] \
    "input pins" [list -from $inputs] \
    "output pins" [list -to $outputs] \
]
puts [format "%-24s %9s  %s" class "slack ns" "start -> end"]
foreach {name arguments} $classes {
    set paths [find_timing_paths {*}$arguments -corner $corner -group_path_count 1]
    if {![llength $paths]} {
        puts [format "%-24s %9s" $name "no path"]
        continue
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "%-24s %9.3f  %s -> %s" $name [get_property $path slack] $start $end]
}
puts ""

foreach {name arguments} $classes {
    puts "==== $name"
    report_checks {*}$arguments -corner $corner -format full_clock_expanded -fields {fanout cap slew} -digits 3
}
