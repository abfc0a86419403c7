# Floorplan and scan targets, held against the floorplan and a placed database
# Run through the ORFS 'run' target with CHECK_ODB naming a placed database in
# RESULTS_DIR. CHECK_CASE may name a script that damages the design first.
set block_name rfi_canceller
set results $::env(RESULTS_DIR)
set revision $::env(REVISION)

read_db $results/$::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $results/2_1_floorplan.odb
set floorplan [[$floorplan_db getChip] getBlock]

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "damaged by $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

set passed 0
set failed 0
proc verdict {name problems} {
    if {[llength $problems]} {
        puts "FAIL $name"
        foreach problem [lrange $problems 0 19] {
            puts "  $problem"
        }
        if {[llength $problems] > 20} {
            puts "  ... [expr {[llength $problems] - 20}] more"
        }
        incr ::failed
    } else {
        puts "PASS $name"
        incr ::passed
    }
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

set core [$block getCoreArea]
set core_west [um [$core xMin]]
set core_south [um [$core yMin]]
set core_east [um [$core xMax]]
set core_north [um [$core yMax]]
set core_width [expr {$core_east - $core_west}]
set core_height [expr {$core_north - $core_south}]

# Utilization at the floorplan
# Synthesized cells and macros over the core, before scan and repair.
set target [expr {$revision eq "b" ? 56.0 : 51.0}]
set design_area 0.0
foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    set design_area [expr {$design_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set floorplan_core [$floorplan getCoreArea]
set floorplan_area [expr {[um [$floorplan_core dx]] * [um [$floorplan_core dy]]}]
set utilization [expr {100.0 * $design_area / $floorplan_area}]
set problems {}
if {abs($utilization - $target) > 0.5} {
    lappend problems [format "%.2f%% at the floorplan, target %.0f%%" $utilization $target]
}
verdict [format "utilization %.2f%% at the floorplan" $utilization] $problems

# Outline
# 2.5:1 and wide east to west, or up to 2.6:1 where revision B is held at
# its floor width. Revision B's width follows from the same area at 56%.
set aspect [expr {$core_width / $core_height}]
set width_b [expr {$design_area / 0.56 / $core_height}]
set strip_west [expr {$core_west + $width_b}]
set problems {}
if {$aspect < 2.45 || $aspect > 2.6} {
    lappend problems [format "core is %.3f:1" $aspect]
}
if {$width_b < 2339.0} {
    lappend problems [format "revision B would be %.1f um wide" $width_b]
}
if {[[$floorplan getCoreArea] dx] != [$core dx] || [[$floorplan getCoreArea] dy] != [$core dy]} {
    lappend problems "the core changed after the floorplan"
}
verdict [format "outline %.2f x %.2f um, %.3f:1" $core_width $core_height $aspect] $problems

# Macros
# Three rows in the north-west: the north row on the north edge with pins
# south, the middle row with pins north under the frame band, and the south
# row back to back under it with pins south, 20 um lower. All lie west of
# 2,330 um, out of revision B's strip.
set rows {
    cap0  north  R0 10   RM_IHPSG13_1P_512x32_c2_bm_bist
    cap1  north  R0 447  RM_IHPSG13_1P_512x32_c2_bm_bist
    fft0  north  R0 883  RM_IHPSG13_2P_256x32_c2_bm_bist
    fft1  north  R0 1606 RM_IHPSG13_2P_256x32_c2_bm_bist
    wtab  middle MX 250  RM_IHPSG13_1P_256x48_c2_bm_bist
    fft2  middle MX 883  RM_IHPSG13_2P_256x32_c2_bm_bist
    fft3  middle MX 1606 RM_IHPSG13_2P_256x32_c2_bm_bist
    hist0 south  R0 250  RM_IHPSG13_1P_256x64_c2_bm_bist
    hist1 south  R0 1054 RM_IHPSG13_1P_256x64_c2_bm_bist
    pers  south  R0 1858 RM_IHPSG13_1P_512x16_c2_bm_bist
}
set tolerance 1.0
set problems {}
set halos {}
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
    }
}
if {$macro_count != [llength $rows] / 5} {
    lappend problems "$macro_count macros, the floorplan has [expr {[llength $rows] / 5}]"
}
set row_tops {}
foreach {wrapper row orientation x master} $rows {
    set inst ""
    foreach candidate [$block getInsts] {
        if {[[$candidate getMaster] isBlock] && [regexp "^${wrapper}\[./\]" [$candidate getName]]} {
            set inst $candidate
        }
    }
    if {$inst eq ""} {
        lappend problems "no macro under $wrapper"
        continue
    }
    set box [$inst getBBox]
    set west [expr {[um [$box xMin]] - $core_west}]
    set east [expr {[um [$box xMax]] - $core_west}]
    set north [expr {[um [$box yMax]] - $core_south}]
    if {[[$inst getMaster] getName] ne $master} {
        lappend problems "$wrapper is [[$inst getMaster] getName]"
    }
    if {[$inst getOrient] ne $orientation} {
        lappend problems "$wrapper is [$inst getOrient], not $orientation"
    }
    if {abs($west - $x) > $tolerance} {
        lappend problems [format "%s west edge at %.2f um, not %d" $wrapper $west $x]
    }
    if {$east > 2330.0} {
        lappend problems [format "%s reaches x = %.2f um, in revision B's strip" $wrapper $east]
    }
    dict lappend row_tops $row $north
    set pin_bottom [expr {$orientation eq "R0"}]
    lappend halos $wrapper [list \
        [expr {max([um [$box xMin]] - 10.0, $core_west)}] \
        [expr {max([um [$box yMin]] - ($pin_bottom ? 30.0 : 10.0), $core_south)}] \
        [expr {min([um [$box xMax]] + 10.0, $core_east)}] \
        [expr {min([um [$box yMax]] + ($pin_bottom ? 10.0 : 30.0), $core_north)}]]
}
# Each row's top edges are level, the north row's on the core edge.
dict for {row tops} $row_tops {
    if {[tcl::mathfunc::max {*}$tops] - [tcl::mathfunc::min {*}$tops] > $tolerance} {
        lappend problems "the $row row's top edges are not level"
    }
}
if {[dict exists $row_tops north] && abs([lindex [dict get $row_tops north] 0] - $core_height) > $tolerance} {
    lappend problems "the north row is off the north edge"
}
if {[dict exists $row_tops middle] && [dict exists $row_tops south]} {
    set gap [expr {[lindex [dict get $row_tops middle] 0] - 136.97 - [lindex [dict get $row_tops south] 0]}]
    if {abs($gap - 20.0) > $tolerance} {
        lappend problems [format "the south row stands %.2f um under the middle row, not 20" $gap]
    }
}
verdict "macro rows and orientations" $problems

# Keep-outs
# No standard cell inside a halo: 30 um on the pin edge, 10 um elsewhere.
set problems {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    dict for {wrapper halo} $halos {
        lassign $halo hx0 hy0 hx1 hy1
        if {$x0 < $hx1 && $hx0 < $x1 && $y0 < $hy1 && $hy0 < $y1} {
            lappend problems "[$inst getName] in the halo of $wrapper"
        }
    }
}
verdict "halos clear of cells" $problems

# Units in their bands
# Capture and the FFT engine belong in the frame band, every other unit but
# the input stage in the slot band, and the west channel between the bands is
# open to both. The placer is not held to the bands, and it puts the end of
# the FFT engine's readout next to the tracker, so up to 30% of a unit's cell
# area may lie outside its band and the channel. The readout's share was 20 to
# 24% with release 1.0's slots and is 27.6% in revision A with the present,
# larger ones (21.1% in B).
source $::env(PROJECT_ROOT)/scripts/bands.tcl
set bound 30.0
set problems {}
set areas [unit_bands]
foreach unit {fft capture slot0 slot1 slot2 tracker allocator sample_out regs bridge} {
    if {![dict exists $areas $unit]} {
        lappend problems "no cells of $unit"
        continue
    }
    set entry [dict get $areas $unit]
    set home [home_band $unit]
    set total [expr {[dict get $entry frame] + [dict get $entry slot] + [dict get $entry channel]}]
    set outside [expr {max(0.0, 100.0 * ($total - [dict get $entry $home] - [dict get $entry channel]) / $total)}]
    puts [format "  %-10s %5.1f%% outside the %s band" $unit $outside $home]
    if {$outside > $bound} {
        lappend problems [format "%.1f%% of %s lies outside the %s band" $outside $unit $home]
    }
}
verdict "units in their bands" $problems

# Pins
proc pin_place {bterm} {
    set found {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend found [[$box getTechLayer] getName] \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
        }
    }
    return $found
}
set die [$block getDieArea]
set die_west [um [$die xMin]]
set die_east [um [$die xMax]]
set die_south [um [$die yMin]]
set die_north [um [$die yMax]]
set problems {}
set heights {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set place [pin_place $bterm]
    if {[llength $place] != 3} {
        lappend problems "$name has [expr {[llength $place] / 3}] shapes"
        continue
    }
    lassign $place layer x y
    if {abs($y - $die_north) < 1.0} {
        lappend problems "$name is on the north edge"
    }
    if {[string match in_* $name]} {
        set side west
        set want_layer Metal3
        dict set heights [string range $name 3 end] in $y
    } elseif {[string match out_* $name]} {
        set side east
        set want_layer Metal3
        dict set heights [string range $name 4 end] out $y
    } else {
        set side south
        set want_layer Metal2
        if {$x > $strip_west} {
            lappend problems [format "%s at x = %.2f um lies in revision B's strip" $name $x]
        }
        set window_x [expr {$x - $core_west}]
        if {$window_x < 814.0 || $window_x > 1164.0} {
            lappend problems [format "%s at x = %.2f um is outside the south window" $name $window_x]
        }
        if {$name eq "clk" && abs($window_x - 989.0) > 3.0} {
            lappend problems [format "clk at x = %.2f um is not in the middle of the window" $window_x]
        }
    }
    if {$layer ne $want_layer} {
        lappend problems "$name is on $layer, not $want_layer"
    }
    set off [dict get [dict create west [expr {$x - $die_west}] east [expr {$die_east - $x}] south [expr {$y - $die_south}]] $side]
    if {abs($off) > 1.0} {
        lappend problems "$name is not on the $side edge"
    }
    if {$side ne "south"} {
        set window_y [expr {$y - $core_south}]
        if {$window_y < 290.0 || $window_y > 430.0} {
            lappend problems [format "%s at y = %.2f um is outside 290 to 430 um" $name $window_y]
        }
    }
}
dict for {bit ends} $heights {
    if {![dict exists $ends in] || ![dict exists $ends out]} {
        lappend problems "in_$bit and out_$bit do not pair"
    } elseif {abs([dict get $ends in] - [dict get $ends out]) > 0.01} {
        lappend problems "in_$bit and out_$bit are at different heights"
    }
}
verdict "pin sides, layers and windows" $problems

# Scan chains
# Traced from each scan_in through the scan data pins, across buffers.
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

# The scan flop or output port that a net feeds, searched across the buffer
# trees and hold delay cells that repair puts on a flip-flop's output
proc scan_sink {net} {
    set queue [list $net]
    set visited 0
    while {[llength $queue] && $visited < 10000} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        incr visited
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return [list flop [$iterm getInst]]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate4sd\d)_} [[[$iterm getInst] getMaster] getName]]} {
                lappend queue [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    return {}
}

# A synchronizer's first stage, named first_q with the register type that
# synthesis appends
proc first_stage {inst} {
    return [regexp {[./]first_q(\\?\[[0-9]+\\?\])?(\$.*)?$} [$inst getName]]
}

set chain_clocks {clk clk clk clk clk clk clk pclk}
set first_stages 0
set problems {}
set seen {}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        lappend problems "no port scan_in\[$chain\]"
        continue
    }
    set net [$port getNet]
    set length 0
    set previous ""
    while 1 {
        set sink [scan_sink $net]
        if {![llength $sink]} {
            lappend problems "chain $chain breaks after [expr {$previous eq {} ? {its input} : [$previous getName]}]"
            break
        }
        lassign $sink kind target
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$chain\]"} {
                lappend problems "chain $chain ends on $target"
            }
            if {$previous ne "" && [first_stage $previous]} {
                lappend problems "chain $chain ends on the first stage [$previous getName]"
            }
            break
        }
        set name [$target getName]
        if {[dict exists $seen $name]} {
            lappend problems "chain $chain runs into $name twice"
            break
        }
        dict set seen $name $chain
        incr length
        incr first_stages [first_stage $target]
        set clock [clock_source [[$target findITerm CLK] getNet]]
        if {$clock ne [lindex $chain_clocks $chain]} {
            lappend problems "chain $chain holds $name on '$clock'"
        }
        if {$previous ne "" && [first_stage $previous]} {
            set loads {}
            foreach iterm [[[$previous findITerm Q] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                }
            }
            if {[lsort $loads] ne [lsort [list "$name/D" "$name/SCD"]]} {
                lappend problems "first stage [$previous getName] feeds [join $loads {, }]"
            }
        }
        set scan_enable [[$target findITerm SCE] getNet]
        if {$scan_enable eq "NULL" || [clock_source $scan_enable] ne "scan_en"} {
            lappend problems "$name does not take scan_en"
        }
        set previous $target
        set net [[$target findITerm Q] getNet]
    }
    puts "  chain $chain: $length flip-flops"
}
if {[dict size $seen] != $scan_flops} {
    lappend problems "[expr {$scan_flops - [dict size $seen]}] of $scan_flops scan flip-flops are in no chain"
}
if {!$first_stages} {
    lappend problems "no synchronizer first stage found in the chains"
}
puts "  $first_stages synchronizer first stages in the chains"

verdict "eight chains, clocks apart" $problems

# Routing layers and supplies
# Signals on Metal1 to Metal5, supply straps up to TopMetal1 and nothing on
# TopMetal2.
set problems {}
if {$::env(MAX_ROUTING_LAYER) ne "Metal5"} {
    lappend problems "signals routed up to $::env(MAX_ROUTING_LAYER)"
}
if {$::env(MIN_ROUTING_LAYER) ni {Metal1 Metal2}} {
    lappend problems "signals routed from $::env(MIN_ROUTING_LAYER)"
}
set layers {}
foreach net {VDD VSS} {
    set supply [$block findNet $net]
    if {$supply eq "NULL"} {
        lappend problems "no net $net"
        continue
    }
    foreach swire [$supply getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                dict set layers [[$wire getTechLayer] getName] 1
            }
        }
    }
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        lappend problems "no supply pin $net"
    } else {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                    lappend problems "$net pin on [[$box getTechLayer] getName]"
                }
            }
        }
    }
}
foreach layer {Metal1 Metal5 TopMetal1} {
    if {![dict exists $layers $layer]} {
        lappend problems "no supply straps on $layer"
    }
}
if {[dict exists $layers TopMetal2]} {
    lappend problems "supply drawn on TopMetal2"
}
verdict "routing and supply layers" $problems

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
