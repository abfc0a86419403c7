# Functional ECO: changed cones of a new netlist into the routed layout
source $::env(SCRIPTS_DIR)/load.tcl

foreach input [list $::env(ECO_SOURCE) $::env(ECO_CONES) $::env(BLOCK_SDC_FILE) $::env(FASTROUTE_TCL)] {
    if {![file readable $input]} {
        utl::error FLW 970 "functional ECO input $input is missing"
    }
}

# Routed database and the cones
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
source $::env(ECO_CONES)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)
set report_path $::env(REPORTS_DIR)/functional_eco.rpt
file delete -force $report_path

proc note {line} {
    puts $line
    set channel [open $::report_path a]
    puts $channel $line
    close $channel
}

# Netlist names as the database holds them
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {name} {
    return [string map {\\[ [ \\] ]} $name]
}

# The unit part of a name, with its slash, or nothing at the top level
proc unit_of {name} {
    regexp {^(.*/)?[^/]*$} [plain_name $name] -> unit
    return $unit
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        utl::error FLW 971 "no instance $name in the layout"
    }
    return $inst
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

proc new_net {} {
    set block [ord::get_db_block]
    while {[$block findNet "${::prefix}net$::net_index"] ne "NULL"} {
        incr ::net_index
    }
    return [odb::dbNet_create $block "${::prefix}net$::net_index"]
}
set net_index 0

# A new cell keeps its unit in its name, with the prefix on its own part
proc new_inst {master_name name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 972 "no master $master_name for $name"
    }
    regexp {^(.*/)?([^/]*)$} $name -> unit local
    set base "$unit$::prefix[string trimleft $local _]"
    set candidate $base
    set suffix 0
    while {[$block findInst [db_name $candidate]] ne "NULL"} {
        set candidate "${base}_[incr suffix]"
    }
    set inst [odb::dbInst_create $block $master [db_name $candidate]]
    dict set ::added_cells [$inst getName] $inst
    return $inst
}

# State before the change
set locations [dict create]
foreach inst [$block getInsts] {
    dict set locations [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}
set pins_before [net_pins $block]

# Fill out
remove_fillers

set added_cells [dict create]
set removed_count 0
set touched_nets {}

# Scan chains
# Each chain is traced from its scan input through buffers to its scan output.
set chain_clocks {clk clk clk clk clk clk clk pclk}
proc scan_successor {net} {
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net in $seen} continue
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                return [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD" && [string match sg13g2_sdf* $master]} {
                return [list flop $inst]
            }
            if {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
                set output [driver_of_inst $inst]
                if {$output ne ""} {
                    lappend queue $output
                }
            }
        }
    }
    return ""
}

proc driver_of_inst {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc trace_chains {} {
    set block [ord::get_db_block]
    set chains {}
    for {set chain 0} {$chain < [llength $::chain_clocks]} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set members {}
        while 1 {
            set next [scan_successor $net]
            if {$next eq ""} {
                utl::error FLW 973 "chain $chain breaks after [llength $members] flip-flops"
            }
            lassign $next kind object
            if {$kind eq "port"} break
            lappend members $object
            set net [[$object findITerm Q] getNet]
            if {$net eq "NULL" || [llength $members] > 100000} {
                utl::error FLW 974 "chain $chain has no way on after [$object getName]"
            }
        }
        lappend chains $members
    }
    return $chains
}
set chains [trace_chains]
note "chains before: [join [lmap chain $chains {llength $chain}] { }] flip-flops"

# Scan flip-flops for new registers, as the flow's scan swap takes them
set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_enable [[$block findBTerm scan_en] getNet]

# New registers
set new_registers [dict create]
foreach entry $cone_added {
    lassign $entry name master pins
    if {![dict exists $scan_twins $master]} {
        utl::error FLW 975 "new cell $name is a $master, which the ECO cannot add"
    }
    if {[regexp {(^|/)_[0-9]+_$} $name]} {
        set inst [new_inst [dict get $scan_twins $master] $name]
    } else {
        set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] [db_name $name]]
        dict set added_cells [$inst getName] $inst
    }
    odb::dbITerm_connect [$inst findITerm SCE] $scan_enable
    dict set new_registers $name $inst
}
note "new registers: [dict size $new_registers]"

proc layout_inst {name} {
    if {[dict exists $::new_registers $name]} {
        return [dict get $::new_registers $name]
    }
    return [find_inst $name]
}

# Nets of the new cones
# Each net of the new netlist becomes a net of the layout: a leaf's own net,
# the net of an old gate with the same cone where that gate still stands, or
# the output of a copied gate. Copied gates are made on demand, so that
# only what the endpoints reach is copied.
set resolved [dict create]
set copied [dict create]
set pending_cells {}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 976 "[$inst getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net]
        odb::dbITerm_connect $iterm $net
    }
    return $net
}

proc resolve {net} {
    if {[dict exists $::resolved $net]} {
        return [dict get $::resolved $net]
    }
    if {![dict exists $::cone_nets $net]} {
        utl::error FLW 977 "net $net of the new netlist is not in the cones"
    }
    set result ""
    foreach choice [dict get $::cone_nets $net] {
        switch -glob -- [lindex $choice 0] {
            {const:$false} { set result [list const 0] }
            {const:$true} { set result [list const 1] }
            {const:*} -
            undriven { set result [list open] }
            port:* {
                set bterm [[ord::get_db_block] findBTerm [db_name [string range [lindex $choice 0] 5 end]]]
                set result [list net [$bterm getNet]]
            }
            leaf:* {
                regexp {^leaf:(.*)/([^/]+)$} [lindex $choice 0] -> name pin
                set result [list net [pin_net [layout_inst $name] $pin]]
            }
            old -
            old_inverted {
                lassign $choice kind name pin
                set inst [[ord::get_db_block] findInst [db_name $name]]
                if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} continue
                set result [list net [[$inst findITerm $pin] getNet]]
                dict set ::reused_cells [$inst getName] 1
                if {$kind eq "old_inverted"} {
                    set inverter [new_inst sg13g2_inv_1 "[unit_of $name]inverter"]
                    set output [new_net]
                    odb::dbITerm_connect [$inverter findITerm A] [lindex $result 1]
                    odb::dbITerm_connect [$inverter findITerm Y] $output
                    set result [list net $output]
                    incr ::inverters
                }
            }
            cell {
                lassign $choice - name pin
                if {![dict exists $::copied $name]} {
                    set entry [dict get $::cone_cell_index $name]
                    set inst [new_inst [lindex $entry 0] $name]
                    dict set ::copied $name $inst
                    lappend ::pending_cells $name
                }
                set result [list net [pin_net [dict get $::copied $name] $pin]]
            }
        }
        if {$result ne ""} break
    }
    dict set ::resolved $net $result
    return $result
}

set cone_cell_index [dict create]
foreach entry $cone_cells {
    lassign $entry name master pins
    dict set cone_cell_index $name [list $master $pins]
}
set reused_cells [dict create]
set ties 0
set inverters 0

# A constant gets a tie cell of its own for each pin, as the flow gives them
proc connect {inst pin value} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        odb::dbITerm_disconnect $iterm
        lappend ::touched_nets [$old getName]
    }
    lassign $value kind net
    switch -- $kind {
        open { return }
        net { odb::dbITerm_connect $iterm $net }
        const {
            set tie [new_inst [expr {$net ? "sg13g2_tiehi" : "sg13g2_tielo"}] "[unit_of [$inst getName]]tie"]
            set tie_net [new_net]
            odb::dbITerm_connect [$tie findITerm [expr {$net ? "L_HI" : "L_LO"}]] $tie_net
            odb::dbITerm_connect $iterm $tie_net
            incr ::ties
        }
    }
}

# Endpoints
# A clock pin is left for the clock step below. An output port is reached
# through the buffer that the flow put at it.
set clock_pins {}
foreach entry $cone_endpoints {
    lassign $entry endpoint net
    if {[string match port:* $endpoint]} {
        set bterm [$block findBTerm [db_name [string range $endpoint 5 end]]]
        set driver [driver_of [$bterm getNet]]
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            utl::error FLW 978 "output [$bterm getName] has no port buffer to take the new cone"
        }
        connect [$driver getInst] A [resolve $net]
        continue
    }
    regexp {^(.*)/([^/]+)$} $endpoint -> name pin
    set inst [layout_inst $name]
    if {$pin eq "CLK" && ![[$inst getMaster] isBlock]} {
        lappend clock_pins [list $inst [lindex [dict get $cone_nets $net] 0]]
        continue
    }
    connect $inst $pin [resolve $net]
}

# Inputs of the copied gates, until no gate is left without them
while {[llength $pending_cells]} {
    set name [lindex $pending_cells end]
    set pending_cells [lreplace $pending_cells end end]
    set inst [dict get $copied $name]
    lassign [dict get $cone_cell_index $name] master pins
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            utl::error FLW 979 "$master has no pin $pin"
        }
        if {[$iterm isOutputSignal]} continue
        connect $inst $pin [resolve $net]
    }
}
note "copied gates: [dict size $copied], old gates reused: [dict size $reused_cells], inverters on old nets: $inverters, tie cells: $ties"

# Registers that the new netlist no longer has
# Each leaves its scan chain, whose next flip-flop takes its scan input.
proc remove_register {inst} {
    set successor ""
    set net [[$inst findITerm Q] getNet]
    if {$net ne "NULL"} {
        set successor [scan_successor $net]
    }
    set scan_input [[$inst findITerm SCD] getNet]
    if {$successor ne ""} {
        lassign $successor kind object
        if {$kind eq "port"} {
            set buffer [driver_of [$object getNet]]
            set iterm [[$buffer getInst] findITerm A]
        } else {
            set iterm [$object findITerm SCD]
        }
        lappend ::touched_nets [[$iterm getNet] getName]
        odb::dbITerm_disconnect $iterm
        odb::dbITerm_connect $iterm $scan_input
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend ::touched_nets [$net getName]
            if {[$iterm isOutputSignal]} {
                lappend ::removed_outputs [$net getName]
            }
        }
    }
    odb::dbInst_destroy $inst
}
set removed_outputs {}
foreach name $cone_removed {
    remove_register [find_inst $name]
    incr removed_count
}
note "registers removed: [llength $cone_removed]"

# Dead logic
# Every gate whose outputs no longer reach anything goes, and then the gates
# behind it. Registers, macros, port buffers and cells without outputs stay.
set swept 0
set queue [lsort -unique $touched_nets]
while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[load_count $net] > 0 || [$net isDoNotTouch]} continue
    set driver [driver_of $net]
    if {$driver eq ""} {
        if {![llength [$net getITerms]]} {
            odb::dbNet_destroy $net
        }
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} continue
    set busy 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
            set busy 1
        }
    }
    if {$busy} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input eq "NULL" || [$input getSigType] in {POWER GROUND}} continue
        if {![$iterm isOutputSignal]} {
            lappend inputs [$input getName]
        }
    }
    set outputs [lmap iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        $iterm getNet
    }]
    if {[dict exists $added_cells [$inst getName]]} {
        dict unset added_cells [$inst getName]
    } else {
        incr swept
    }
    odb::dbInst_destroy $inst
    foreach output $outputs {
        if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
            odb::dbNet_destroy $output
        }
    }
    lappend queue {*}$inputs
}
note "dead gates removed: $swept"
incr removed_count $swept

# Loads left on a removed register
# Old gates that the copy reuses, and cones proved equal to the new ones, can
# still read a register that the new netlist drops, where that input does not
# change their function (the slots' flip bits). Such an input gets a tie cell.
set tied 0
foreach name [lsort -unique $removed_outputs] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [driver_of $net] ne ""} continue
    foreach iterm [$net getITerms] {
        connect [$iterm getInst] [[$iterm getMTerm] getName] [list const 0]
        incr tied
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}
note "inputs that read a removed register, tied low: $tied"

# Places of the new cells
# Each new cell starts at the centre of the placed cells that it connects to,
# over nets of at most 16 pins, and the copied cones settle in a few rounds.
# A cell with no placed neighbour starts at the centre of its unit.
proc neighbours_center {inst placed} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set terms [$net getITerms]
        if {[llength $terms] > 16} continue
        foreach other $terms {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {[dict exists $::added_cells [$other_inst getName]] && ![dict exists $placed [$other_inst getName]]} continue
            lassign [center $other_inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {!$count} {
        return ""
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set unit_centers [dict create]
proc unit_center {name} {
    set unit [lindex [split $name /] 0]
    if {![dict exists $::unit_centers $unit]} {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {[dict exists $::added_cells [$inst getName]]} continue
            if {![string match "$unit/*" [$inst getName]]} continue
            lassign [center $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {$count} {
            dict set ::unit_centers $unit [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        } else {
            set core [[ord::get_db_block] getCoreArea]
            dict set ::unit_centers $unit [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
        }
    }
    return [dict get $::unit_centers $unit]
}

proc place_at {inst point} {
    lassign $point x y
    set master [$inst getMaster]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set placed [dict create]
for {set round 0} {$round < 6} {incr round} {
    set next [dict create]
    dict for {name inst} $added_cells {
        set point [neighbours_center $inst $placed]
        if {$point ne ""} {
            dict set next $name $point
        }
    }
    dict for {name point} $next {
        place_at [dict get $added_cells $name] $point
        dict set placed $name 1
    }
}
dict for {name inst} $added_cells {
    if {![dict exists $placed $name]} {
        place_at $inst [unit_center $name]
    }
}

# Clocks of new flip-flops
# Each takes its clock from a leaf buffer of its own tree (the clock port's,
# or that of the gate that clocks it in the new netlist) within 50 um, where
# that buffer has room under the fanout limit of 8. Otherwise it gets a new
# leaf buffer beside it, a copy of the nearest leaf buffer, on a net of the
# tree with room: the input net of a leaf buffer where one has room, so that
# its latency matches its neighbours', else the deepest such net. Later
# flip-flops within reach share the new buffer.
set fanout_limit 8
set leaf_reach [expr {50 * $dbu}]

# Nets of a clock tree through its buffers, each with its depth and whether
# it clocks flip-flops
proc tree_nets {source} {
    set nets {}
    set queue [list [list $source 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net depth
        if {$net in $seen} continue
        lappend seen $net
        set clocks_flop 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match sg13g2_buf_* [$master getName]]} {
                set output [driver_of_inst $inst]
                if {$output ne ""} {
                    lappend queue [list $output [expr {$depth + 1}]]
                }
            } elseif {[$master isSequential] && ![string match *gcp* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                set clocks_flop 1
            }
        }
        lappend nets [list $net $depth $clocks_flop]
    }
    return $nets
}

proc driver_place {net} {
    set driver [driver_of $net]
    if {$driver ne ""} {
        return [center [$driver getInst]]
    }
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
}

set new_leaf_buffers 0
set clocked 0
set tree_cache [dict create]
foreach entry $clock_pins {
    lassign $entry inst choice
    if {[string match port:* $choice]} {
        set source [[$block findBTerm [string range $choice 5 end]] getNet]
    } elseif {[regexp {^leaf:(.*)/GCLK$} $choice -> gate]} {
        set source [pin_net [layout_inst $gate] GCLK]
    } else {
        utl::error FLW 980 "[$inst getName] is clocked from $choice, which is no clock port or gate"
    }
    if {![dict exists $tree_cache [$source getName]]} {
        dict set tree_cache [$source getName] [tree_nets $source]
    }
    set tree [dict get $tree_cache [$source getName]]
    set place [center $inst]

    # A leaf with room within reach
    set best ""
    set best_distance ""
    set model ""
    set model_distance ""
    set leaf_depth 0
    foreach item $tree {
        lassign $item net depth clocks_flop
        if {!$clocks_flop || [driver_of $net] eq ""} continue
        set buffer [[driver_of $net] getInst]
        if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
        set gap [distance [center $buffer] $place]
        if {$model eq "" || $gap < $model_distance} {
            set model $buffer
            set model_distance $gap
            set leaf_depth $depth
        }
        if {[load_count $net] < $fanout_limit && $gap <= $leaf_reach && ($best eq "" || $gap < $best_distance)} {
            set best $net
            set best_distance $gap
        }
    }

    # Otherwise a new leaf buffer on the deepest net of the tree with room,
    # at most one level above the leaves, and the nearest of those
    if {$best eq ""} {
        if {$model eq ""} {
            utl::error FLW 981 "the tree of [$source getName] has no leaf buffer to copy for [$inst getName]"
        }
        set host ""
        foreach item $tree {
            lassign $item net depth
            if {$depth >= $leaf_depth || [load_count $net] >= $fanout_limit} continue
            set gap [distance [driver_place $net] $place]
            if {$host eq "" || $depth > [lindex $host 1] || ($depth == [lindex $host 1] && $gap < [lindex $host 2])} {
                set host [list $net $depth $gap]
            }
        }
        if {$host eq ""} {
            utl::error FLW 987 "no net of the tree of [$source getName] has room for a leaf buffer for [$inst getName]"
        }
        set host_net [lindex $host 0]
        set buffer [new_inst [[$model getMaster] getName] "[unit_of [$inst getName]]clock_leaf"]
        set best [new_net]
        $best setSigType CLOCK
        odb::dbITerm_connect [$buffer findITerm A] $host_net
        odb::dbITerm_connect [$buffer findITerm X] $best
        place_at $buffer $place
        dict lappend tree_cache [$source getName] [list $best [expr {[lindex $host 1] + 1}] 1]
        if {[lindex $host 1] + 1 < $leaf_depth} {
            utl::warn FLW 988 "[$inst getName] takes its clock [expr {$leaf_depth - [lindex $host 1] - 1}] buffers above the leaves of [$source getName]"
        }
        incr new_leaf_buffers
    }
    connect $inst CLK [list net $best]
    incr clocked
}
note "clock pins connected: $clocked, new leaf buffers: $new_leaf_buffers"

# Scan chains of new flip-flops
# Each new flip-flop goes into the chain of its clock domain after the
# nearest flip-flop of that chain, unless that one is a synchronizer's first
# stage, which must feed its second stage alone, or the chain's last.
proc clock_root {net} {
    for {set depth 0} {$depth < 1000} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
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

set chains [trace_chains]
set scanned 0
dict for {name inst} $new_registers {
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    set place [center $inst]
    set best ""
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        if {[lindex $chain_clocks $chain] ne $domain} continue
        set members [lindex $chains $chain]
        for {set index 0} {$index < [llength $members] - 1} {incr index} {
            set member [lindex $members $index]
            if {[regexp {[./]first_q(\\?\[[0-9]+\\?\])?(\$.*)?$} [$member getName]]} continue
            set gap [distance [center $member] $place]
            if {$best eq "" || $gap < [lindex $best 2]} {
                set best [list $chain $index $gap]
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 982 "no chain on '$domain' for [$inst getName]"
    }
    lassign $best chain index
    set members [lindex $chains $chain]
    set successor [lindex $members [expr {$index + 1}]]
    set scan_input [[$successor findITerm SCD] getNet]
    connect $successor SCD [list net [pin_net $inst Q]]
    connect $inst SCD [list net $scan_input]
    lset chains $chain [linsert $members [expr {$index + 1}] $inst]
    incr scanned
}
note "new flip-flops scanned: $scanned"

# Chain report, as the flow's scan stitch writes it
set chains [trace_chains]
set channel [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    puts $channel "chain $chain clock [lindex $chain_clocks $chain] length [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
}
close $channel
note "chains after: [join [lmap chain $chains {llength $chain}] { }] flip-flops"

# Legalization
# The new cells are legalized while every other cell stays locked.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $added_cells [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Loads on buffered nets
# A new gate that reads a net that repair has buffered takes the copy of the
# net whose driver is nearest, so that it loads neither the root of a long
# tree nor a far branch. Only plain buffers count, so no hold delay lies in
# between.
proc buffer_copies {net} {
    set copies [list $net]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            if {[dict exists $::added_cells [$inst getName]]} continue
            set output [driver_of_inst $inst]
            if {$output eq "" || $output in $copies} continue
            lappend copies $output
            lappend queue $output
        }
    }
    return $copies
}

set copy_cache [dict create]
set rebound 0
dict for {name inst} $added_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] in {CLK SCD}} continue
        if {![dict exists $copy_cache [$net getName]]} {
            dict set copy_cache [$net getName] [buffer_copies $net]
        }
        set copies [dict get $copy_cache [$net getName]]
        if {[llength $copies] < 2} continue
        set place [center $inst]
        set best $net
        set best_distance ""
        foreach copy $copies {
            set driver [driver_of $copy]
            if {$driver eq ""} {
                set driver_place [center $inst]
                foreach bterm [$copy getBTerms] {
                    set box [[lindex [$bterm getBPins] 0] getBBox]
                    set driver_place [list [$box xMin] [$box yMin]]
                }
            } else {
                set driver_place [center [$driver getInst]]
            }
            set gap [distance $driver_place $place]
            if {$best_distance eq "" || $gap < $best_distance} {
                set best $copy
                set best_distance $gap
            }
        }
        if {$best ne $net} {
            odb::dbITerm_disconnect $iterm
            odb::dbITerm_connect $iterm $best
            incr rebound
        }
    }
}
note "new loads moved to a nearer copy of their net: $rebound"

# Figures of the change
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $locations $name]} continue
    lassign [dict get $locations $name] location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr moved
    }
}
set flops 0
dict for {name inst} $added_cells {
    if {[[$inst getMaster] isSequential]} {
        incr flops
    }
}
note "cells added: [dict size $added_cells] ($flops flip-flops), removed: $removed_count, moved: $moved"

# Every net that has loads must still have a driver
set undriven {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[driver_of $net] ne ""} continue
    set from_port 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set from_port 1
        }
    }
    if {!$from_port && [load_count $net] > [llength [$net getBTerms]]} {
        lappend undriven [$net getName]
    }
}
if {[llength $undriven]} {
    utl::error FLW 986 "[llength $undriven] nets have loads and no driver, [lindex $undriven 0] among them"
}

# Routing of the changed nets
# Only the nets whose pins changed or moved lose their wires and are routed
# again. The incremental global route is opened only now: with it open while
# the stage destroyed 16,000 cells and their nets, its update crashed
# (signal 11 in updateDirtyRoutes). A net is marked for it by taking one pin
# off and putting it back.
proc reroute {changed} {
    set block [ord::get_db_block]
    set destroyed 0
    foreach name $changed {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
        set iterm [lindex [$net getITerms] 0]
        if {$iterm ne ""} {
            odb::dbITerm_disconnect $iterm
            odb::dbITerm_connect $iterm $net
        }
    }
    return $destroyed
}

set pins_after [net_pins $block]
set changed {}
dict for {name terms} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
        lappend changed $name
    }
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set destroyed [reroute $changed]
note "nets rerouted: [llength $changed], of which $destroyed had wires"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/functional_eco_congestion.rpt

set drc_report $::env(REPORTS_DIR)/functional_eco_drc.rpt
file delete -force $drc_report
set route_args [list -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]

# A detailed route on a routed block can stop with DRT-1231 (a pin without
# access point) on nets that the change did not touch but whose pins lie
# beside new cells. The nets of every cell within 5 um of a new one then lose
# their wires too, and the route runs once more.
if {[catch {detailed_route {*}$route_args} message]} {
    utl::warn FLW 983 "detailed routing stopped: $message"
    set near {}
    set margin [expr {5 * $dbu}]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict for {name added} $added_cells {
            set added_box [$added getBBox]
            if {[$box xMax] + $margin < [$added_box xMin] || [$added_box xMax] + $margin < [$box xMin]} continue
            if {[$box yMax] + $margin < [$added_box yMin] || [$added_box yMax] + $margin < [$box yMin]} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    lappend near [$net getName]
                }
            }
            break
        }
    }
    set near [lsort -unique $near]
    global_route -start_incremental
    set destroyed [reroute $near]
    note "second route: $destroyed nets beside new cells lose their wires"
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/functional_eco_congestion_2.rpt
    detailed_route {*}$route_args
}

# Nets of two or more pins that the routers left without wires are routed
# once more on their own.
proc unrouted_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend names [$net getName]
        }
    }
    return $names
}
set missing [unrouted_nets]
if {[llength $missing]} {
    note "nets without wires after routing: [llength $missing], [join [lrange $missing 0 4] {, }] among them"
    global_route -start_incremental
    reroute $missing
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/functional_eco_congestion_3.rpt
    detailed_route {*}$route_args
}

if {![file exists $drc_report]} {
    utl::error FLW 984 "detailed routing wrote no violation report"
}
set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
note "routing violations after the functional change: $violations"
if {![design_is_routed -verbose]} {
    write_db $::env(RESULTS_DIR)/6_0_function.unrouted.odb
    utl::error FLW 985 "nets left unrouted after the functional change, see 6_0_function.unrouted.odb"
}

# The post-route ECO repairs timing and antennas and fills the rows next. The
# database is written under a temporary name and then renamed, so that a
# crash never leaves a complete-looking result for make.
write_db $::env(RESULTS_DIR)/6_0_function.tmp.odb
file rename -force $::env(RESULTS_DIR)/6_0_function.tmp.odb $::env(RESULTS_DIR)/6_0_function.odb
