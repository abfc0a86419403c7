# Timing and electrical ECO on the routed layout
source $::env(SCRIPTS_DIR)/load.tcl

foreach input [list $::env(ECO_SOURCE) $::env(BLOCK_SDC_FILE) $::env(RCX_RULES) $::env(FASTROUTE_TCL)] {
    if {![file readable $input]} {
        utl::error FLW 950 "ECO input $input is missing"
    }
}

# Routed database, both corners
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Parasitics of the routed wires
# Extraction runs on a copy of the database in a process of its own, because
# extract_parasitics rewrites the wires of the database in its session. On
# run 014's revision A it left 180 of the router's 155,422 minimum-area
# patches, so an ECO that extracted in its own session wrote a layout with
# thousands of min-area markers, and its router read the flow's wires back
# wrongly (DRT-1010 and some 480,000 shorts on revision B).
# Sign-off reads the extracted wires with 12% more capacitance at the slow
# corner and 12% less at the fast one, by the SPEF's capacitance unit, so the
# ECO does the same and its slack matches sign-off's.
set extract_script [file join [file dirname [file normalize [info script]]] extract.tcl]

proc extract_corners {stage} {
    set copy $::env(OBJECTS_DIR)/eco_extract.odb
    set nominal $::env(OBJECTS_DIR)/eco.spef
    file delete -force $nominal
    write_db $copy
    set ::env(EXTRACT_ODB) $copy
    set ::env(EXTRACT_SPEF) $nominal
    if {[catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
            $::extract_script >& $::env(LOG_DIR)/eco_extract_$stage.log} message]} {
        utl::error FLW 960 "extraction for $stage failed: $message"
    }
    file delete -force $copy

    set file [open $nominal]
    set text [read $file]
    close $file
    foreach {corner scale} {slow 1.12 fast 0.88} {
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
            utl::error FLW 956 "no capacitance unit of 1 PF in $nominal"
        }
        set spef $::env(OBJECTS_DIR)/eco_$corner.spef
        set file [open $spef w]
        puts -nonewline $file $scaled
        close $file
        read_spef -corner $corner $spef
    }

    # The resizer builds a buffered net only where it estimates parasitics.
    # Without a source (EST-0027) every rebuffering move failed on run 014's
    # worst drivers (RSZ-0075 on u_fft/real_pair[42]). With the source set to
    # placement, the extracted parasitics stand for every net that the repair
    # leaves alone, and only new or changed nets are estimated.
    est::set_parasitics_src placement
}

proc count_violators {corner check} {
    sta::redirect_string_begin
    report_check_types -scenes $corner $check -violators
    return [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
}

proc report_figures {stage} {
    set report [open $::env(REPORTS_DIR)/eco.rpt a]
    foreach corner {slow fast} {
        set line [format "%-6s %-4s  setup %7.3f ns  TNS %8.3f ns  hold %7.3f ns  TNS %7.3f ns  slew %3d  cap %3d  fanout %3d" \
            $stage $corner \
            [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
            [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min] \
            [count_violators $corner -max_slew] [count_violators $corner -max_capacitance] \
            [count_violators $corner -max_fanout]]
        puts $line
        puts $report $line
    }
    close $report
}

# Pins of every signal net, with their cell, place and orientation
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# Buffers on a routed net at shares of the way from its driver to the centre
# of its loads, farthest first and each after the driver, so that they chain
proc insert_chain {pin shares cell name} {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set microns [[ord::get_db_block] getDbUnitsPerMicron]
    set loads 0
    set load_x 0.0
    set load_y 0.0
    set driver_x ""
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[$iterm isOutputSignal]} {
            set driver_x $x
            set driver_y $y
        } else {
            set load_x [expr {$load_x + $x}]
            set load_y [expr {$load_y + $y}]
            incr loads
        }
    }
    if {$loads == 0 || $driver_x eq ""} {
        return 0
    }
    set load_x [expr {$load_x / $loads}]
    set load_y [expr {$load_y / $loads}]

    foreach share [lsort -real -decreasing $shares] {
        set x [expr {($driver_x + $share * ($load_x - $driver_x)) / $microns}]
        set y [expr {($driver_y + $share * ($load_y - $driver_y)) / $microns}]
        insert_buffer -net [get_nets -of_objects $pin] -buffer_cell $cell \
            -location [list $x $y] -buffer_name $name
    }
    return [llength $shares]
}

# Repeaters on routed nets that repair_design leaves over the limits
# repair_design sizes its buffering from a Steiner estimate of each wire at
# the platform's 0.17 fF/um, but the nets that it left over the limits in
# run 011 read 0.4 to 1.4 fF/um once extracted, and it changed nothing on
# them. They are 1x gates and hold delay cells with one or two loads 230 to
# 840 um away (hold38446/X, placed by the flow's hold repair beside its
# driver, drove 522 fF to a scan input). Each such driver gets a chain of
# buffers spaced evenly toward its loads, enough for every stage to stay
# within the limit less the repair margin. The nets keep their old
# parasitics until the next extraction, so only the following round sees
# the result.
proc insert_repeaters {round} {
    sta::redirect_string_begin
    report_check_types -scenes slow -max_slew -max_capacitance -violators -digits 4
    set text [sta::redirect_string_end]

    set margins [dict create \
        slew [expr {1.0 - $::env(SLEW_MARGIN) / 100.0}] \
        capacitance [expr {1.0 - $::env(CAP_MARGIN) / 100.0}]]
    set counts [dict create]
    set check ""
    foreach line [split $text "\n"] {
        if {[regexp {^max (slew|capacitance)$} $line -> check]} continue
        if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> name limit value]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            utl::warn FLW 957 "round $round: no pin $name for its $check violation"
            continue
        }
        set driver [lindex [sta::net_driver_pins [get_nets -of_objects $pin]] 0]
        if {$driver eq "" || [$driver is_top_level_port] || [sta::is_clock $driver]} continue
        set count [expr {max(1, int(ceil($value / ($limit * [dict get $margins $check]))) - 1)}]
        if {![dict exists $counts $driver] || [dict get $counts $driver] < $count} {
            dict set counts $driver $count
        }
    }

    set inserted 0
    dict for {driver count} $counts {
        set shares {}
        for {set stage 1} {$stage <= $count} {incr stage} {
            lappend shares [expr {double($stage) / ($count + 1)}]
        }
        set added [insert_chain $driver $shares sg13g2_buf_4 repeater]
        if {!$added} continue
        incr inserted $added
        utl::info FLW 958 "round $round: [get_full_name $driver], repeaters $added"
    }
    utl::info FLW 959 "round $round: $inserted repeaters on [dict size $counts] nets over the slew or capacitance limit"
}

# Repeaters on long wires of failing setup paths
# The resizer estimates every net that it touches from placement, which reads
# a routed wire that detours round a macro row at a fraction of its extracted
# capacitance. It therefore took a resized driver for a fix where the wire
# needed a buffer (run 016, revision A: +0.008 ns in its own view after the
# first round, -0.854 ns once extracted, on u_fft/real_pair[42] with 341 fF
# of wire). Every driver on a failing path whose extracted wire is over
# 100 fF, or over 50 fF behind a 1x cell, gets an 8x buffer a tenth of the
# way toward its loads, and one more for each further 250 fF, spread toward
# the loads. The 1x bound is for cells that have no larger size: in run 017
# revision B's worst path had an a22oi_1 on 80 fF (0.90 ns) and an xnor2_1
# on 90 fF (0.95 ns) inside slot 0's product tree.
proc insert_path_repeaters {round} {
    set scene [sta::find_scene slow]
    set drivers [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
            -slack_max 0 -scenes slow] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_cells -quiet -of_objects $pin] eq ""} continue
            if {[sta::is_clock $pin]} continue
            set net [get_nets -of_objects $pin]
            set capacitance [$net wire_capacitance $scene max]
            set bound 100e-15
            if {[string match *_1 [get_property [get_cells -of_objects $pin] ref_name]]} {
                set bound 50e-15
            }
            if {$capacitance > $bound} {
                dict set drivers [get_full_name $pin] $capacitance
            }
        }
    }

    set inserted 0
    dict for {driver capacitance} $drivers {
        set count [expr {1 + int($capacitance / 250e-15)}]
        set shares {}
        for {set stage 1} {$stage <= $count} {incr stage} {
            lappend shares [expr {0.1 + 0.8 * ($stage - 1) / $count}]
        }
        set added [insert_chain [get_pins $driver] $shares sg13g2_buf_8 path_repeater]
        if {!$added} continue
        incr inserted $added
        utl::info FLW 961 [format "round %d: %s, %.0f fF of wire, repeaters %d" $round $driver \
            [expr {$capacitance * 1e15}] $added]
    }
    utl::info FLW 962 "round $round: $inserted repeaters on [dict size $drivers] long wires of failing setup paths"
}

# Clock sinks over the slew limit
# The tree's leaf buffer for an SRAM can sit beyond a macro row, and the
# routed wire round the row then leaves more slew at the SRAM's clock pin
# than its limit (run 021, revision B: hist1's A_CLK at 0.66 ns against
# 0.60 at the slow corner, 0.47 against 0.38 at the fast one, 310 um from
# its leaf). repair_design and the repeaters above leave clock nets alone.
# Each such pin gets a buffer of the leaves' kind outside the halo of its
# macro (or beside its flip-flop), which adds one buffer's delay to that
# pin's clock; moving the pin to a nearer leaf would change its latency by
# more.
proc clock_sinks_over_slew {} {
    set names {}
    foreach scene {slow fast} {
        sta::redirect_string_begin
        report_check_types -scenes $scene -max_slew -violators -digits 4
        set text [sta::redirect_string_end]
        foreach line [split $text "\n"] {
            if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
            set pin [get_pins -quiet $name]
            if {$pin eq "" || [get_property $pin direction] ne "input" || ![sta::is_clock $pin]} continue
            lappend names $name
        }
    }
    return [lsort -unique $names]
}

proc buffer_clock_sinks {round} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster sg13g2_buf_16]
    set clearance [expr {34 * $dbu}]
    set added 0
    foreach name [clock_sinks_over_slew] {
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        set inst [$iterm getInst]
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [$inst getLocation] x y
        }

        # Outside the macro's halo on the pin's edge
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set gaps [list \
                [list [expr {$x - [$box xMin]}] [expr {-$clearance}] 0] \
                [list [expr {[$box xMax] - $x}] $clearance 0] \
                [list [expr {$y - [$box yMin]}] 0 [expr {-$clearance}]] \
                [list [expr {[$box yMax] - $y}] 0 $clearance]]
            lassign [lindex [lsort -integer -index 0 $gaps] 0] gap dx dy
            set x [expr {$x + $dx}]
            set y [expr {$y + $dy}]
        }

        set old [$iterm getNet]
        set index [incr ::clock_buffer_index]
        set buffer [odb::dbInst_create $block $master clkbuf_eco_$index]
        set new [odb::dbNet_create $block clknet_eco_$index]
        $new setSigType CLOCK
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $iterm disconnect
        [$buffer findITerm A] connect $old
        [$buffer findITerm X] connect $new
        $iterm connect $new
        incr added
        utl::info FLW 964 [format "round %d: %s over the slew limit, %s at (%.1f, %.1f)" $round $name \
            [$buffer getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    utl::info FLW 965 "round $round: $added clock sinks buffered"
}
set clock_buffer_index 0

# Output ports short of hold margin
# repair_timing leaves the hold of output ports to their budget, and run
# 021's revision B missed out_i[8]'s at the fast corner by 0.2 ps in
# sign-off. An output port whose hold slack at the fast corner lies under
# PORT_HOLD_MARGIN gets one more sg13g2_buf_1 in series beside its driver
# in each round, about 30 ps at that corner. Output ports have over 3 ns of
# setup slack at the slow corner, so the buffers cost nothing there.
proc ports_short_of_hold {} {
    set names {}
    foreach port [all_outputs] {
        set path [find_timing_paths -path_delay min -to $port -scenes fast]
        if {$path eq ""} continue
        if {[get_property $path slack] < $::env(PORT_HOLD_MARGIN)} {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

proc buffer_output_ports {round} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_1]
    set added 0
    foreach name [ports_short_of_hold] {
        set net [[$block findBTerm $name] getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            utl::warn FLW 966 "round $round: output port $name has no driving cell"
            continue
        }
        set index [incr ::hold_buffer_index]
        set buffer [odb::dbInst_create $block $master holdbuf_eco_$index]
        set inner [odb::dbNet_create $block holdnet_eco_$index]
        lassign [[$driver getInst] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $driver disconnect
        $driver connect $inner
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $net
        incr added
        utl::info FLW 967 "round $round: $name short of its hold margin, [$buffer getName] after [[$driver getInst] getName]"
    }
    utl::info FLW 968 "round $round: $added output ports buffered for hold"
}
set hold_buffer_index 0

file delete -force $::env(REPORTS_DIR)/eco.rpt
extract_corners before
report_figures before

# Cells and the pins of every net ahead of a round's edits
proc round_start {} {
    set block [ord::get_db_block]
    set cells [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
    }
    global_route -start_incremental
    return [list $cells [net_pins $block]]
}

# Legalization and routing after a round's edits
# New and resized cells are legalized while every other cell stays locked,
# and only the nets whose pins changed or moved are routed again.
proc round_finish {round before} {
    lassign $before cells pins_before
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name]} continue
        if {[dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    utl::info FLW 951 "round $round: [llength $locked] of [dict size $cells] placed cells locked for legalization"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set pins_after [net_pins $block]
    set changed {}
    dict for {name terms} $pins_after {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
            lappend changed $name
        }
    }
    set destroyed 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getName] ni $changed} continue
        odb::dbWire_destroy $wire
        incr destroyed
    }
    utl::info FLW 952 "round $round: [llength $changed] nets changed, $destroyed signal wires destroyed"
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_$round.rpt

    detailed_route {*}$::route_args
}

# One round of repair
# In run 016 the third round's setup repair took its estimates from the
# incremental global routes, which had lost pins of changed nets, and it
# stopped the stage with RSZ-0074. The source is set again before each
# repair, and a repair that still stops ends only its own step.
proc repair_round {round} {
    set before [round_start]
    est::set_parasitics_src placement
    repair_design_helper
    insert_repeaters $round
    insert_path_repeaters $round
    foreach check {-setup -hold} {
        est::set_parasitics_src placement
        if {[catch {repair_timing_helper $check} message]} {
            utl::warn FLW 963 "round $round: repair_timing $check stopped: $message"
        }
    }
    buffer_clock_sinks $round
    buffer_output_ports $round
    round_finish $round $before
}

proc timing_clean {} {
    return [expr {[sta::worst_slack -scene slow -max] >= 0 && [sta::worst_slack -scene fast -min] >= 0
        && [count_violators slow -max_slew] == 0 && [count_violators slow -max_capacitance] == 0
        && [llength [clock_sinks_over_slew]] == 0 && [llength [ports_short_of_hold]] == 0}]
}

# Later clocks for registers that the rounds leave short of setup
# Each round's repair judges the nets that it changes on estimated wires,
# and on run 022's revision B every round read worse once extracted than
# the repair had left it (+0.027, +0.025 and +0.002 ns against -0.016,
# -0.024 and -0.011 ns), always at one register of slot 0's product tree.
# A register still short after the rounds gets its clock pin behind an
# sg13g2_buf_2 beside it, up to three in series, as long as its own paths
# keep 0.1 ns of setup slack at the slow corner and 0.05 ns of hold
# slack at the fast corner on every data, scan and reset input. The buffer's
# wires are a few microns long, so the extraction reads them as estimated.
proc register_room {inst} {
    set setup_out 1e9
    set hold_in 1e9
    foreach pin [get_pins -of_objects $inst] {
        set direction [get_property $pin direction]
        if {$direction eq "output"} {
            set path [find_timing_paths -path_delay max -through $pin -scenes slow]
            if {$path ne ""} {
                set setup_out [expr {min($setup_out, [get_property $path slack])}]
            }
        } elseif {$direction eq "input" && ![sta::is_clock $pin]} {
            set path [find_timing_paths -path_delay min -to $pin -scenes fast]
            if {$path ne ""} {
                set hold_in [expr {min($hold_in, [get_property $path slack])}]
            }
        }
    }
    return [list $setup_out $hold_in]
}

proc endpoint_slack {pin} {
    set path [find_timing_paths -path_delay max -to $pin -scenes slow]
    if {$path eq ""} {
        return 1e9
    }
    return [get_property $path slack]
}

proc delay_clock_pin {iterm name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_2]
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set old [$iterm getNet]
    set buffer [odb::dbInst_create $block $master $name]
    set new [odb::dbNet_create $block [string map {clkdly_eco clkdlynet_eco} $name]]
    $new setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    [$buffer findITerm A] connect $old
    [$buffer findITerm X] connect $new
    $iterm connect $new
    return [list $buffer $new $old]
}

proc undo_clock_delay {iterm inserted} {
    lassign $inserted buffer new old
    $iterm disconnect
    [$buffer findITerm A] disconnect
    [$buffer findITerm X] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $new
    $iterm connect $old
}

proc delay_capture_clocks {round} {
    set added 0

    # Names first, because the edits below free the timing paths' objects
    set names {}
    foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max 0 \
            -group_path_count 100 -endpoint_path_count 1] {
        lappend names [get_full_name [get_property $path_end endpoint]]
    }
    foreach name $names {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        set inst [get_cells -quiet -of_objects $pin]
        if {$inst eq "" || [[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
            utl::warn FLW 970 "round $round: $name is no register pin, left short"
            continue
        }
        set clock_pin ""
        foreach candidate [get_pins -of_objects $inst] {
            if {[get_property $candidate direction] eq "input" && [sta::is_clock $candidate]} {
                set clock_pin $candidate
            }
        }
        if {$clock_pin eq ""} {
            utl::warn FLW 971 "round $round: $name has no clock pin, left short"
            continue
        }
        set iterm [sta::sta_to_db_pin $clock_pin]
        for {set stage 1} {$stage <= 3 && [endpoint_slack $pin] < 0} {incr stage} {
            set index [incr ::clock_delay_index]
            set inserted [delay_clock_pin $iterm clkdly_eco_$index]
            lassign [register_room $inst] setup_out hold_in
            if {$setup_out < $::clock_delay_setup_room || $hold_in < $::clock_delay_hold_room} {
                undo_clock_delay $iterm $inserted
                utl::warn FLW 972 [format "round %d: %s, a later clock would leave %.3f ns of setup after it and %.3f ns of hold, left short" \
                    $round $name $setup_out $hold_in]
                break
            }
            incr added
            utl::info FLW 973 [format "round %d: %s, clock behind %s, setup %.3f ns, after it %.3f ns, hold %.3f ns" \
                $round $name [[lindex $inserted 0] getName] [endpoint_slack $pin] $setup_out $hold_in]
        }
    }
    utl::info FLW 974 "round $round: $added clock delay buffers"
    return $added
}
set clock_delay_index 0
set clock_delay_setup_room 0.1
set clock_delay_hold_room 0.05

# Up to three rounds of repair, each on the extracted wires of the one
# before, and then up to two rounds of later clocks
set drc_report $::env(REPORTS_DIR)/eco_drc.rpt
file delete -force $drc_report
set route_args [list -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
remove_fillers
source $::env(FASTROUTE_TCL)
foreach round {1 2 3} {
    repair_round $round
    extract_corners round$round
    report_figures round$round
    if {[timing_clean]} break
}
foreach round {4 5} {
    if {[sta::worst_slack -scene slow -max] >= 0} break
    set before [round_start]
    if {[delay_capture_clocks $round] == 0} {
        global_route -end_incremental
        break
    }
    round_finish $round $before
    extract_corners round$round
    report_figures round$round
}

# Antennas, as the flow repairs them after detailed routing
# Each repair costs a detailed route of about ten minutes, most of it pin
# access, however few nets it touches, so antennas are repaired after the
# last round only, and at most three times. In run 016 the repairs after
# the first round went from 43 nets to 2, 1 and 1.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route {*}$::route_args
    incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# The router writes its report only at the end, so a missing one means that it
# never finished.
if {![file exists $drc_report]} {
    utl::error FLW 953 "detailed routing wrote no violation report"
}
set report [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
if {$violations > 0} {
    utl::error FLW 954 "$violations routing violations left after the ECO, see $drc_report"
}
if {![design_is_routed]} {
    utl::error FLW 955 "nets left unrouted after the ECO"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_corners after
report_figures after

# The database is written under a temporary name and then renamed, so that a
# crash never leaves a complete-looking result for make.
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_db $::env(RESULTS_DIR)/6_1_fill.tmp.odb
file rename -force $::env(RESULTS_DIR)/6_1_fill.tmp.odb $::env(RESULTS_DIR)/6_1_fill.odb
