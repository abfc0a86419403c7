# Revision B of release 1.1: a buffer at an SRAM clock pin
# In run 021 the clock tree gave hist1's clock pin (A_CLK, on the macro's
# south edge) to the leaf buffer clkbuf_leaf_5_clk, 310 um away north of the
# middle row, and the routed wire round the macros left 0.52 ns of slew at
# the pin against its limit of 0.38 ns at the slow corner (the post-route
# ECO's final report). The ECO adds repeaters only on data nets, so it could
# not mend it. Moving the pin to a near leaf would change its latency, which
# the tree sets for each SRAM (cap0's pin hangs at depth 25 of a delay
# chain), so the pin keeps its net and gets a buffer of the leaves' kind
# beside it instead, which adds one buffer's delay to that SRAM's clock.
# CLOCK_PINS names the pins; each buffer goes 34 um below its pin, outside
# the macro's halo, and is legalized with every other cell locked. Both nets
# are routed again; nothing else changes. The result is the flow variant
# b11_clock, which release 1.1's sign-off of revision B reads.
source $::env(SCRIPTS_DIR)/load.tcl

foreach input [list $::env(ECO_SOURCE) $::env(FASTROUTE_TCL)] {
    if {![file readable $input]} {
        utl::error FLW 940 "clock stage input $input is missing"
    }
}
read_db $::env(ECO_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set below [expr {34 * $dbu}]

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        utl::error FLW 941 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
    }
    return [list $x $y]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set changed {}
set added {}
set index 0
foreach name $::env(CLOCK_PINS) {
    if {![regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]} {
        utl::error FLW 942 "CLOCK_PINS entry $name is not INSTANCE/PIN"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 943 "no instance $inst_name"
    }
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        utl::error FLW 944 "no connected pin $name"
    }
    set old [$pin getNet]
    lassign [pin_xy $pin] x y
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_eco_$index]
    set new [odb::dbNet_create $block clknet_eco_$index]
    $new setSigType CLOCK
    $buffer setLocation $x [expr {$y - $below}]
    $buffer setPlacementStatus PLACED
    $pin disconnect
    [$buffer findITerm A] connect $old
    [$buffer findITerm X] connect $new
    $pin connect $new
    foreach net [list $old $new] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend changed [$net getName]
    }
    lappend added $buffer
    puts [format "clock_b: %s gets %s at (%.2f, %.2f), between %s and %s" $name [$buffer getName] \
        [expr {double($x) / $dbu}] [expr {double($y - $below) / $dbu}] [$old getName] [$new getName]]
    incr index
}
if {[llength $added] == 0} {
    utl::error FLW 945 "CLOCK_PINS names no pin"
}

# Legalization of the new buffers only
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach buffer $added {
    lassign [$buffer getLocation] x y
    puts [format "clock_b: %s legalized at (%.2f, %.2f)" [$buffer getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
global_connect
puts "clock_b: [llength $added] buffers added, nets rerouted: [lsort -unique $changed]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/clock_congestion.rpt

set drc_report $::env(REPORTS_DIR)/clock_drc.rpt
file delete -force $drc_report
set route_args [list -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/clock_antennas.log
if {![file exists $drc_report]} {
    utl::error FLW 946 "detailed routing wrote no violation report"
}
set report [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
if {$violations > 0} {
    utl::error FLW 947 "$violations routing violations left after the clock stage, see $drc_report"
}
if {![design_is_routed]} {
    utl::error FLW 948 "nets left unrouted after the clock stage"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

file copy -force [file rootname $::env(ECO_SOURCE)].sdc $::env(RESULTS_DIR)/6_1_fill.sdc
write_db $::env(RESULTS_DIR)/6_1_fill.tmp.odb
file rename -force $::env(RESULTS_DIR)/6_1_fill.tmp.odb $::env(RESULTS_DIR)/6_1_fill.odb
