# Revision B of release 1.1: two mends after the post-route ECO
# Sign-off of run 021's post-route ECO (variant b11_eco) found two misses
# that the ECO's rounds do not mend, and this stage mends them on its
# database; the result is the flow variant b11_mend, which release 1.1's
# sign-off of revision B reads.
# - CLOCK_PINS: the clock tree gave hist1's clock pin (A_CLK, on the macro's
#   south edge) to the leaf buffer clkbuf_leaf_5_clk, 310 um away north of
#   the middle row, and the routed wire round the macros left 0.66 ns of
#   slew at the pin at the slow corner and 0.47 ns at the fast one, against
#   0.60 and 0.38 ns. The ECO adds repeaters only on data nets. Moving the
#   pin to a near leaf would change its latency, which the tree sets for each
#   SRAM (cap0's pin hangs at depth 25 of a delay chain), so the pin keeps
#   its net and gets a buffer of the leaves' kind (sg13g2_buf_16) 34 um
#   below it, outside the macro's halo, which adds one buffer's delay to
#   that SRAM's clock.
# - HOLD_PORTS: out_i[8] missed its hold budget at the fast corner by
#   0.0002 ns. Its output buffer gets a second sg13g2_buf_1 in series beside
#   it, which adds some 30 ps at the fast corner; the port has over 3 ns of
#   setup slack at the slow one.
# The new cells are legalized with every other cell locked, and the nets
# that they cut are routed again; nothing else changes.
source $::env(SCRIPTS_DIR)/load.tcl

foreach input [list $::env(ECO_SOURCE) $::env(FASTROUTE_TCL)] {
    if {![file readable $input]} {
        utl::error FLW 940 "mend stage input $input is missing"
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
    puts [format "mend_b: %s gets %s at (%.2f, %.2f), between %s and %s" $name [$buffer getName] \
        [expr {double($x) / $dbu}] [expr {double($y - $below) / $dbu}] [$old getName] [$new getName]]
    incr index
}
if {[llength $added] == 0} {
    utl::error FLW 945 "CLOCK_PINS names no pin"
}

# A second buffer in series at each output port of HOLD_PORTS
set hold_master [[ord::get_db] findMaster sg13g2_buf_1]
set ports 0
foreach name $::env(HOLD_PORTS) {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 949 "HOLD_PORTS entry $name is not a connected output port"
    }
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        utl::error FLW 939 "output port $name has no driving cell"
    }
    set buffer [odb::dbInst_create $block $hold_master holdbuf_eco_$ports]
    set inner [odb::dbNet_create $block holdnet_eco_$ports]
    lassign [[$driver getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $driver disconnect
    $driver connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
    foreach changed_net [list $net $inner] {
        set wire [$changed_net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend changed [$changed_net getName]
    }
    lappend added $buffer
    puts "mend_b: $name gets [$buffer getName] after [[$driver getInst] getName]"
    incr ports
}
if {$ports == 0} {
    utl::error FLW 938 "HOLD_PORTS names no port"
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
    puts [format "mend_b: %s legalized at (%.2f, %.2f)" [$buffer getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
global_connect
puts "mend_b: [llength $added] buffers added, nets rerouted: [lsort -unique $changed]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/mend_congestion.rpt

set drc_report $::env(REPORTS_DIR)/mend_drc.rpt
file delete -force $drc_report
set route_args [list -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/mend_antennas.log
if {![file exists $drc_report]} {
    utl::error FLW 946 "detailed routing wrote no violation report"
}
set report [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
if {$violations > 0} {
    utl::error FLW 947 "$violations routing violations left after the mend stage, see $drc_report"
}
if {![design_is_routed]} {
    utl::error FLW 948 "nets left unrouted after the mend stage"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

file copy -force [file rootname $::env(ECO_SOURCE)].sdc $::env(RESULTS_DIR)/6_1_fill.sdc
write_db $::env(RESULTS_DIR)/6_1_fill.tmp.odb
file rename -force $::env(RESULTS_DIR)/6_1_fill.tmp.odb $::env(RESULTS_DIR)/6_1_fill.odb
