# tclsh scripts/scan_shift.tcl NETLIST SCAN_REPORT WORK_DIR
proc fail {reason} {
    puts "FAIL scan shift: $reason"
    exit 1
}

proc read_file {path} {
    if {[catch {open $path} channel]} {
        fail "cannot read $path"
    }
    set text [read $channel]
    close $channel
    return $text
}

# Escaped identifiers lose their backslash and trailing space, so that
# netlist names and report names compare as plain strings
proc plain {name} {
    return [string map {\\ {}} [string trim $name]]
}

# The scan flops or scan_out ports that a net reaches through buffers
proc scan_sinks {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[regexp {^scan_out\[\d+\]$} $net]} {
            lappend found [list port $net]
        }
        if {![info exists ::loads($net)]} continue
        foreach load $::loads($net) {
            lassign $load kind target
            if {$kind eq "flop"} {
                lappend found [list flop $target]
            } else {
                lappend queue $target
            }
        }
    }
    return $found
}

# The port at the root of a clock net, through buffers, inverters and gates
proc clock_root {net} {
    for {set depth 0} {$depth < 100} {incr depth} {
        if {$net in {clk pclk}} {
            return $net
        }
        if {![info exists ::driver($net)]} {
            return "net $net"
        }
        set net $::driver($net)
    }
    return "a loop"
}

# Any error that escapes still ends in a verdict line
try {
    lassign $argv netlist report work
    set here [file dirname [file normalize [info script]]]
    set chain_clocks {clk clk clk clk clk clk clk pclk}

    if {[llength $argv] != 3} {
        fail "usage: tclsh scripts/scan_shift.tcl NETLIST SCAN_REPORT WORK_DIR"
    }

    # Netlist
    # Only the cells that carry scan data or a clock are kept: scan flops,
    # buffers, delay cells, inverters and clock gates, and assign statements.
    set text [read_file $netlist]
    if {![regexp {module rfi_canceller\s*\(} $text]} {
        fail "$netlist holds no module rfi_canceller"
    }
    set scan_flops {}
    set plain_storage {}
    foreach statement [split [string map [list ";\n" \x01] $text] \x01] {
        set statement [string trim $statement]
        if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
            lappend loads([plain $right]) [list buffer [plain $left]]
            set driver([plain $left]) [plain $right]
            continue
        }
        if {![regexp {^(sg13g2_\w+)\s+(\S+)\s*\((.*)\)$} $statement -> cell inst body]} continue
        set inst [plain $inst]
        set pins [dict create]
        foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
            dict set pins $pin [plain $net]
        }
        if {[regexp {^sg13g2_(df|dl[hl])} $cell]} {
            lappend plain_storage $inst
        } elseif {[string match sg13g2_sdf* $cell]} {
            foreach pin {SCD Q CLK} {
                if {![dict exists $pins $pin] || [dict get $pins $pin] eq ""} {
                    fail "scan flop $inst has no $pin connection"
                }
            }
            lappend scan_flops $inst
            set flop_q($inst) [dict get $pins Q]
            set flop_clock($inst) [dict get $pins CLK]
            lappend loads([dict get $pins SCD]) [list flop $inst]
        } elseif {[regexp {^sg13g2_(buf|dlygate4sd\d|inv)_} $cell -> kind]} {
            # Clock tree dummy loads have no output
            if {![dict exists $pins X] && ![dict exists $pins Y]} continue
            set output [expr {[dict exists $pins X] ? [dict get $pins X] : [dict get $pins Y]}]
            if {$kind ne "inv"} {
                lappend loads([dict get $pins A]) [list buffer $output]
            }
            set driver($output) [dict get $pins A]
        } elseif {[string match sg13g2_slgcp_* $cell]} {
            set driver([dict get $pins GCLK]) [dict get $pins CLK]
        }
    }
    if {![llength $scan_flops]} {
        fail "no scan flip-flop in $netlist"
    }
    if {[llength $plain_storage]} {
        fail "[llength $plain_storage] flip-flops or latches without scan, [lindex $plain_storage 0] among them"
    }

    # Chains from the netlist
    set chain_count [llength $chain_clocks]
    set on_chain [dict create]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set net "scan_in\[$chain\]"
        set members {}
        while 1 {
            set sinks [scan_sinks $net]
            set after [expr {[llength $members] ? "after [lindex $members end]" : "at its input"}]
            if {[llength $sinks] != 1} {
                fail "chain $chain reaches [llength $sinks] scan data pins $after"
            }
            lassign [lindex $sinks 0] kind target
            if {$kind eq "port"} {
                if {$target ne "scan_out\[$chain\]"} {
                    fail "chain $chain ends on $target"
                }
                break
            }
            if {[dict exists $on_chain $target]} {
                fail "$target is on chain [dict get $on_chain $target] and on chain $chain"
            }
            dict set on_chain $target $chain
            set root [clock_root $flop_clock($target)]
            if {$root ne [lindex $chain_clocks $chain]} {
                fail "chain $chain holds $target, which is clocked from $root"
            }
            lappend members $target
            set net $flop_q($target)
        }
        set length($chain) [llength $members]
        set chain_first($chain) [lindex $members 0]
        set chain_last($chain) [lindex $members end]
    }
    set unchained {}
    foreach inst $scan_flops {
        if {![dict exists $on_chain $inst]} {
            lappend unchained $inst
        }
    }
    if {[llength $unchained]} {
        fail "[llength $unchained] of [llength $scan_flops] scan flops are on no chain, [lindex $unchained 0] among them"
    }

    # Flow report
    set reported {}
    foreach line [split [read_file $report] \n] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^chain (\d+) clock (\S+) length (\d+) first (\S+) last (\S+)$} $line -> chain clock count head tail]} {
            fail "unparsed line in $report: $line"
        }
        if {$chain >= $chain_count || $chain in $reported} {
            fail "$report lists chain $chain twice or out of range"
        }
        lappend reported $chain
        set traced "clock [lindex $chain_clocks $chain] length $length($chain) first $chain_first($chain) last $chain_last($chain)"
        set listed "clock $clock length $count first [plain $head] last [plain $tail]"
        if {$listed ne $traced} {
            fail "chain $chain reads '$listed' in the report, '$traced' in the netlist"
        }
    }
    if {[llength $reported] != $chain_count} {
        fail "$report lists [llength $reported] chains, not $chain_count"
    }

    # Shift simulation
    set lengths [lmap chain [lsort -integer $reported] {set length($chain)}]
    puts "chains traced: [join $lengths { }] scan flops, [llength $scan_flops] in all"
    file mkdir $work
    if {[catch {exec tclsh $here/cell_models.tcl icarus $work} models]} {
        fail $models
    }
    set compile [list iverilog -g2012 -DFUNCTIONAL -s scan_shift_bench -o $work/scan_shift.vvp \
        $here/scan_shift.sv $netlist {*}$models]
    if {[catch {exec timeout 600 {*}$compile >& $work/compile.log} message]} {
        fail "iverilog failed ($message), see $work/compile.log"
    }
    set run [list vvp -n $work/scan_shift.vvp +lengths=[join $lengths ,]]
    catch {exec timeout 900 {*}$run >& $work/shift.log}
    set log [read_file $work/shift.log]
    if {![regexp -line {^SHIFT (PASS|FAIL): (.*)$} $log -> verdict detail]} {
        fail "simulation gave no verdict, see $work/shift.log"
    }
    if {$verdict ne "PASS"} {
        set first [lindex [regexp -inline -line {^error: (.*)$} $log] 1]
        fail "$first, $detail, see $work/shift.log"
    }
    puts "PASS scan shift: [llength $lengths] chains, $detail"
} on error {message} {
    fail "script error: $message"
}
