# Scan chains
# Eight chains, 0 to 6 on clk and 7 on pclk, so that none crosses clocks. We
# stitch them here rather than with execute_dft_plan, which picks chain ends
# and clocks itself and may end a chain on a synchronizer's first stage.
# The clk flip-flops are cut into seven vertical stripes of equal count. Each
# chain climbs the west half of its stripe and comes down the east half, so
# that both ends lie at the south edge. Bands of 40 um are walked in
# alternate directions.
set chain_clocks {clk clk clk clk clk clk clk pclk}
set band_height 40.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_source {net} {
    for {set depth 0} {$depth < 1000} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *gcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc location {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Walk a set of flip-flops in bands of band_height, upwards or downwards
proc serpentine {insts band upwards} {
    set keyed {}
    foreach inst $insts {
        lassign [location $inst] x y
        set row [expr {int(floor($y / $band))}]
        lappend keyed [list $row $x $inst]
    }
    set rows [lsort -integer -unique [lmap entry $keyed {lindex $entry 0}]]
    if {!$upwards} {
        set rows [lreverse $rows]
    }
    set ordered {}
    set eastward 1
    foreach row $rows {
        set members [lsort -real -index 1 [lsearch -all -inline -index 0 $keyed $row]]
        if {!$eastward} {
            set members [lreverse $members]
        }
        foreach entry $members {
            lappend ordered [lindex $entry 2]
        }
        set eastward [expr {!$eastward}]
    }
    return $ordered
}

set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $source]} {
        utl::error FLW 930 "[$inst getName] is clocked from '$source', which has no chain"
    }
    dict lappend domains $source $inst
}

# Order the chains
set chains {}
set core_chains [llength [lsearch -all $chain_clocks clk]]
set clk_flops [lsort -real -index 0 [lmap inst [dict get $domains clk] {list [lindex [location $inst] 0] $inst}]]
set count [llength $clk_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    set stripe [lmap entry [lrange $clk_flops $first $last] {lindex $entry 1}]
    set half [expr {[llength $stripe] / 2}]
    set up [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band_height 1]
    set down [serpentine [lrange $stripe $half end] $band_height 0]
    lappend chains [concat $up $down]
}
set pclk_flops [lsort -real -index 0 [lmap inst [dict get $domains pclk] {list [lindex [location $inst] 0] $inst}]]
set stripe [lmap entry $pclk_flops {lindex $entry 1}]
set half [expr {[llength $stripe] / 2}]
lappend chains [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band_height 1] \
    [serpentine [lrange $stripe $half end] $band_height 0]]

# Synchronizers
# A first stage must feed its second stage and nothing else, so each second
# stage follows its first stage in the chain, wherever the walk put it. The
# first stages are the registers named first_q (synthesis appends the
# register type, as in first_q$_DFF_P_); the second stage is the flip-flop
# whose data pin the first stage drives, whatever synthesis named it.
proc second_stage {inst} {
    set found {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} {
            lappend found [$iterm getInst]
        }
    }
    return $found
}

set partners {}
set first_stage_insts {}
set first_stages 0
foreach chain $chains {
    foreach inst $chain {
        if {![regexp {[./]first_q(\\?\[[0-9]+\\?\])?(\$.*)?$} [$inst getName]]} continue
        incr first_stages
        set second [second_stage $inst]
        if {[llength $second] != 1} {
            utl::error FLW 931 "[$inst getName] feeds [llength $second] data pins, not one second stage"
        }
        dict set partners [$inst getName] [lindex $second 0]
        lappend first_stage_insts $inst
    }
}
utl::info FLW 933 "$first_stages synchronizer first stages, each followed by its second stage"
set second_stages [dict values $partners]
set paired {}
foreach chain $chains {
    set result {}
    foreach inst $chain {
        if {$inst in $second_stages} continue
        lappend result $inst
        if {[dict exists $partners [$inst getName]]} {
            lappend result [dict get $partners [$inst getName]]
        }
    }
    lappend paired $result
}
set chains $paired

# Chain ends
# A scan output shows its chain's last flip-flop in every mode. Registers that
# the specification leaves without reset would leave it unknown after a
# reset, so each chain ends on the last flip-flop of its walk whose reset pin
# is driven by logic rather than a tie cell. Synchronizer stages stay where
# the pairing put them.
proc has_reset {inst} {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return 0
    }
    foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

set synchronizer_stages [concat [dict keys $partners] [lmap inst $second_stages {$inst getName}]]
set ended {}
foreach chain $chains {
    set last ""
    for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
        set inst [lindex $chain $i]
        if {[$inst getName] ni $synchronizer_stages && [has_reset $inst]} {
            set last $i
            break
        }
    }
    if {$last eq ""} {
        utl::error FLW 934 "no flip-flop with a reset can end a chain of [llength $chain]"
    }
    lappend ended [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
}
set chains $ended

# Stitch
# Sign-off wants a buffer between every switching port and the logic. The
# flow buffers most ports at the floorplan, but not those that the RTL leaves
# unread or ties, so the stitch adds one at such a scan port. The buffer is
# dropped at the pin and legalized with the rest.
proc port_buffer {port from name input output {to ""}} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    if {$to eq ""} {
        set to [odb::dbNet_create $block "${name}_net"]
    }
    odb::dbITerm_connect [$buffer findITerm $input] $from
    odb::dbITerm_connect [$buffer findITerm $output] $to
    set box [[lindex [$port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $to
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        odb::dbITerm_connect $q $net
    }
    return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    set clock [lindex $chain_clocks $chain]

    # Scan input: past the port buffer, or a new one where the flow put none
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_port$chain"]
        $port connect $net
    }
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
            set net [[[$iterm getInst] findITerm X] getNet]
            set buffered 1
        }
    }
    if {!$buffered} {
        set net [port_buffer $port $net "scan_in_buffer$chain" A X]
    }
    foreach inst $members {
        odb::dbITerm_connect [$inst findITerm SCD] $net
        set net [output_net $inst]
    }

    # Scan output: replaces the tie that held the port low
    set port [$block findBTerm "scan_out\[$chain\]"]
    set sink_net [$port getNet]
    set sink ""
    foreach iterm [$sink_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set sink $iterm
        }
    }
    if {$sink ne "" && [regexp {^sg13g2_buf_} [[[$sink getInst] getMaster] getName]]} {
        set input [[$sink getInst] findITerm A]
        set tie_net [$input getNet]
        odb::dbITerm_disconnect $input
        odb::dbITerm_connect $input $net
    } else {
        set tie_net $sink_net
        $port disconnect
        set port_net [odb::dbNet_create $block "scan_out_port$chain"]
        $port connect $port_net
        port_buffer $port $net "scan_out_buffer$chain" A X $port_net
    }
    if {$tie_net ne "NULL"} {
        set loads 0
        set ties {}
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend ties [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {!$loads && ![llength [$tie_net getBTerms]]} {
            foreach tie $ties {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $tie_net
        }
    }

    puts $report "chain $chain clock $clock length [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
    utl::info FLW 932 "chain $chain on $clock: [llength $members] flip-flops"
}
close $report

# Repair must not put a buffer or a hold delay on a first stage's output,
# which would then feed more than its second stage.
foreach inst $first_stage_insts {
    [[$inst findITerm Q] getNet] setDoNotTouch 1
}
