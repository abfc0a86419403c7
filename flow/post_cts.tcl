# Timing after the clock tree
# Port budgets count from the tree's mean arrival, so the constraints are read
# again now that the tree exists, and only then repaired.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
estimate_parasitics -placement

# Clock nets over the fanout limit
# The tree builder can give a small gated tree a root buffer with 16 leaf
# buffers, over the library's fanout limit of 8 that binds clocks too. Such
# a net's loads are split, from west to east, into groups of at most 8, each
# behind a copy of the root buffer placed at the group's centre.
set fanout_limit 8
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set split 0
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] <= $fanout_limit} continue
    set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
    set master [[$driver getInst] getMaster]
    set loads [lsort -integer -command {apply {{a b} {
        expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
    }}} $loads]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set name "[$net getName]_split$group"
        set buffer [odb::dbInst_create $block $master "${name}_buffer"]
        set output [odb::dbNet_create $block $name]
        $output setSigType CLOCK
        odb::dbITerm_connect [$buffer findITerm A] $net
        odb::dbITerm_connect [$buffer findITerm X] $output
        set x 0
        set y 0
        foreach iterm $members {
            lassign [$iterm getAvgXY] found load_x load_y
            set x [expr {$x + $load_x}]
            set y [expr {$y + $load_y}]
            odb::dbITerm_disconnect $iterm
            odb::dbITerm_connect $iterm $output
        }
        $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
        $buffer setPlacementStatus PLACED
    }
    incr split
    utl::info FLW 940 "[$net getName]: [llength $loads] loads split behind $groups buffers"
}
utl::info FLW 941 "$split clock nets split to a fanout of $fanout_limit or less"

# Clock gates beside their trees
# The gates are 1x cells, and the tree builder leaves each one where placement
# put it. Run 010 had the FFT engine's gate 357 um from the root buffer of its
# 966-flop tree, and that wire made the whole tree about 1 ns late once routed.
# Every gate whose loads lie more than 20 um away is moved to their centre,
# because its clock input is driven by a strong tree buffer and its enable has
# most of a cycle to spare.
set gate_distance [expr {round(20.0 * $dbu)}]
foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set x 0
    set y 0
    set count 0
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
        incr count
    }
    if {!$count} continue
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    lassign [$output getAvgXY] found gate_x gate_y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance <= $gate_distance} continue
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    utl::info FLW 944 "[$inst getName] moved [expr {round(double($distance) / $dbu)}] um to its loads"
}
estimate_parasitics -placement

# Flip-flops with a slow clock edge
# The tree builder leaves a few flip-flops on trunk nets, among the leaf
# buffers and hundreds of um from the driver, where the slew reaches 200 to
# 300 ps at the slow corner against 150 ps allowed at the typical one. Every
# flip-flop whose clock slew is over 100 ps here is moved behind a leaf buffer
# of its own: groups of at most 8 within 40 um of one another share one, a
# copy of the driver's cell at the group's centre. Moving some changes the
# load on the trunk, so this is repeated up to three times.
# A flip-flop more than 300 um from the buffer that clocks it is moved too,
# whatever its estimated slew. In run 014 the tree builder clocked four of
# revision A's u_fft/table_rdata flops from a leaf buffer 440 um away across
# the middle macro row, and their routed clock slew was 248 ps at the typical
# corner, while the placement estimate had kept them under the limit.
set slew_limit 0.100
set far_distance [expr {round(300.0 * $dbu)}]
set spread [expr {round(40.0 * $dbu)}]
set moved 0
for {set pass 0} {$pass < 3} {incr pass} {
    set far {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        lassign [$iterm getAvgXY] found x y
        set distance 0
        if {$driver ne ""} {
            lassign [$driver getAvgXY] found driver_x driver_y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        }
        if {[get_property $pin slew_max] <= $slew_limit && $distance <= $far_distance} continue
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            utl::warn FLW 943 "[get_full_name $pin] has a slow or distant clock edge and no buffer driving it"
            continue
        }
        dict lappend far [$net getName] [list $iterm $x $y]
    }
    if {![dict size $far]} break

    dict for {net_name sinks} $far {
        set net [$block findNet $net_name]
        set driver_master ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver_master [[$candidate getInst] getMaster]
            }
        }
        set groups {}
        foreach sink $sinks {
            lassign $sink iterm x y
            set placed 0
            for {set index 0} {$index < [llength $groups]} {incr index} {
                set group [lindex $groups $index]
                lassign [lindex $group 0] first first_x first_y
                if {[llength $group] < $fanout_limit && abs($x - $first_x) + abs($y - $first_y) <= $spread} {
                    lset groups $index [linsert $group end $sink]
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                lappend groups [list $sink]
            }
        }
        set index 0
        foreach group $groups {
            set name "${net_name}_near${pass}_$index"
            incr index
            set buffer [odb::dbInst_create $block $driver_master "${name}_buffer"]
            set output [odb::dbNet_create $block $name]
            $output setSigType CLOCK
            odb::dbITerm_connect [$buffer findITerm A] $net
            odb::dbITerm_connect [$buffer findITerm X] $output
            set sum_x 0
            set sum_y 0
            foreach sink $group {
                lassign $sink iterm x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                odb::dbITerm_disconnect $iterm
                odb::dbITerm_connect $iterm $output
                incr moved
            }
            $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $buffer setPlacementStatus PLACED
        }
    }
    estimate_parasitics -placement
}
utl::info FLW 942 "$moved flip-flops with a clock slew over [expr {round(1000 * $slew_limit)}] ps or 300 um from their clock buffer moved behind leaf buffers of their own"
estimate_parasitics -placement

# Port registers at the mean arrival
# Port budgets count from the mean clock arrival of all registers, and
# sign-off allows registers on port paths 500 ps from it. The ungated tree
# that clocks most of them comes out earlier than the gated trees, and in run
# 010 the earliest was 603 ps before the mean. A port register more than
# 50 ps before the mean at the slow corner is moved behind a buffer of its
# own, one for each leaf net. One more than 100 ps after it is on a gated
# tree, and its gate takes its clock from ahead of the buffer that drives it.
# Both are repeated up to three times.
set early_limit 0.050
set late_limit 0.100
set delayed 0
set advanced 0
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set port_cells {}
    foreach port [all_inputs -no_clocks] {
        set ends [find_timing_paths -from $port -path_delay max]
        if {![llength $ends]} continue
        set start [get_property [lindex $ends 0] startpoint_clock]
        if {$start eq "" || $start eq "NULL" || [get_name $start] ne $clock_name} continue
        foreach cell [get_fanout -from $port -endpoints_only -only_cells] {
            dict set port_cells [get_full_name $cell] 1
        }
    }
    foreach port [all_outputs] {
        set ends [find_timing_paths -to $port -path_delay max]
        if {![llength $ends]} continue
        set end_clock [get_property [lindex $ends 0] endpoint_clock]
        if {$end_clock eq "" || $end_clock eq "NULL" || [get_name $end_clock] ne $clock_name} continue
        foreach cell [get_fanin -to $port -startpoints_only -only_cells] {
            dict set port_cells [get_full_name $cell] 1
        }
    }

    set clock_pins {}
    set port_pins {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
        lappend clock_pins $pin
        if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
            lappend port_pins $pin
        }
    }
    if {![llength $port_pins]} continue

    for {set pass 0} {$pass < 3} {incr pass} {
        set total 0.0
        foreach pin $clock_pins {
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
        }
        set mean [expr {$total / [llength $clock_pins]}]
        set early {}
        set late {}
        set first ""
        set last ""
        foreach pin $port_pins {
            set arrival [get_property $pin arrival_max_rise]
            if {$first eq "" || $arrival < $first} { set first $arrival }
            if {$last eq "" || $arrival > $last} { set last $arrival }
            set iterm [sta::sta_to_db_pin $pin]
            if {$arrival < $mean - $early_limit} {
                dict lappend early [[$iterm getNet] getName] $iterm
            } elseif {$arrival > $mean + $late_limit} {
                set gate ""
                set net [$iterm getNet]
                while {$gate eq "" && $net ne "NULL"} {
                    set driver ""
                    foreach candidate [$net getITerms] {
                        if {[$candidate isOutputSignal]} {
                            set driver [$candidate getInst]
                        }
                    }
                    if {$driver eq ""} break
                    if {[$driver findITerm GCLK] ne "NULL"} {
                        set gate $driver
                    } elseif {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
                        set net [[$driver findITerm A] getNet]
                    } else {
                        break
                    }
                }
                if {$gate eq ""} {
                    utl::warn FLW 946 "[get_full_name $pin] is [format %.3f [expr {$arrival - $mean}]] ns after the mean and on no clock gate"
                } else {
                    dict set late [$gate getName] $gate
                }
            }
        }
        utl::info FLW 945 [format "%s: %d port registers from %.3f to %.3f ns, mean of all registers %.3f ns, %d early and %d late" \
            $clock_name [llength $port_pins] $first $last $mean [dict size $early] [dict size $late]]
        if {![dict size $early] && ![dict size $late]} break

        dict for {net_name iterms} $early {
            set net [$block findNet $net_name]
            set driver_master ""
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver_master [[$candidate getInst] getMaster]
                }
            }
            set name "${net_name}_port$pass"
            set buffer [odb::dbInst_create $block $driver_master "${name}_buffer"]
            set output [odb::dbNet_create $block $name]
            $output setSigType CLOCK
            odb::dbITerm_connect [$buffer findITerm A] $net
            odb::dbITerm_connect [$buffer findITerm X] $output
            set sum_x 0
            set sum_y 0
            foreach iterm $iterms {
                lassign [$iterm getAvgXY] found x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                odb::dbITerm_disconnect $iterm
                odb::dbITerm_connect $iterm $output
                incr delayed
            }
            $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
            $buffer setPlacementStatus PLACED
        }

        # A gate moves up one buffer only where the net there has room for it.
        dict for {gate_name gate} $late {
            set clock_input [$gate findITerm CLK]
            set driver ""
            foreach candidate [[$clock_input getNet] getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [$candidate getInst]
                }
            }
            set upstream ""
            if {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
                set upstream [[$driver findITerm A] getNet]
            }
            if {$upstream eq "" || $upstream eq "NULL" || [llength [$upstream getITerms]] > $fanout_limit} {
                utl::warn FLW 947 "$gate_name drives late port registers and has no earlier clock net with room"
                continue
            }
            odb::dbITerm_disconnect $clock_input
            odb::dbITerm_connect $clock_input $upstream
            incr advanced
        }
        estimate_parasitics -placement
    }
}
utl::info FLW 948 "$delayed port registers moved behind buffers, $advanced clock gates moved up their tree"

# Port budgets against the balanced tree
read_sdc $::env(BLOCK_SDC_FILE)
estimate_parasitics -placement

# Slew, capacitance and fanout, then setup and hold
repair_design_helper
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
