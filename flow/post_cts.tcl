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
set slew_limit 0.100
set spread [expr {round(40.0 * $dbu)}]
set moved 0
for {set pass 0} {$pass < 3} {incr pass} {
    set far {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= $slew_limit} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
        set net [$iterm getNet]
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            utl::warn FLW 943 "[get_full_name $pin] has a slow clock edge and no buffer driving it"
            continue
        }
        lassign [$iterm getAvgXY] found x y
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
utl::info FLW 942 "$moved flip-flops with a clock slew over [expr {round(1000 * $slew_limit)}] ps moved behind leaf buffers of their own"
estimate_parasitics -placement

# Slew, capacitance and fanout, then setup and hold
repair_design_helper
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
