# tclsh scripts/netlist_latency.tcl NETLIST_A NETLIST_B WORK_DIR
package require json

proc fail {reason} {
    puts "FAIL netlist latency: $reason"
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

# Any error that escapes still ends in a verdict line
try {
    lassign $argv netlist(a) netlist(b) work
    set here [file dirname [file normalize [info script]]]
    set root [file dirname $here]
    if {[llength $argv] != 3} {
        fail "usage: tclsh scripts/netlist_latency.tcl NETLIST_A NETLIST_B WORK_DIR"
    }

    # Bench from the design file
    set bench [dict get [json::json2dict [read_file $root/design.json]] bench]
    # The passthrough test may share its run with others (+test=passthrough+log_floor)
    if {[lsearch -regexp [dict get $bench plusargs] {^\+test=(\S+\+)?passthrough(\+|$)}] < 0} {
        fail "design.json lists no run with the passthrough test"
    }
    set top [dict get $bench top]
    set bench_files [lmap file [dict get $bench files] {file join $root $file}]
    file mkdir $work
    if {[catch {exec tclsh $here/cell_models.tcl verilator $work} models]} {
        fail $models
    }

    foreach revision {a b} {
        set name [string toupper $revision]
        if {![file readable $netlist($revision)]} {
            fail "cannot read $netlist($revision)"
        }
        set folder $work/$revision
        file delete -force $folder
        file mkdir $folder

        # Build
        set build [list verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
            -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -DFUNCTIONAL --timescale 1ns/1ps --top-module $top \
            -Mdir $folder/obj {*}$models {*}$bench_files $netlist($revision)]
        if {[catch {exec timeout 1800 {*}$build >& $folder/build.log} message]} {
            fail "revision $name does not build ($message), see $folder/build.log"
        }

        # Passthrough run
        set status [catch {exec timeout 1800 $folder/obj/V$top +test=passthrough +period_ns=8.333 >& $folder/passthrough.log}]
        set log [read_file $folder/passthrough.log]
        set verdicts [regexp -all -inline -line {^BENCH .*$} $log]
        if {$status || $verdicts ne [list "BENCH PASS"]} {
            set verdict [expr {[llength $verdicts] ? [lindex $verdicts 0] : "no bench verdict"}]
            fail "revision $name: $verdict, see $folder/passthrough.log"
        }
        if {![regexp -line {^FIGURE latency_cycles (\d+)$} $log -> latency($revision)] ||
            ![regexp -line {^FIGURE slots (\d+)$} $log -> slots($revision)]} {
            fail "revision $name printed no latency or slot figure, see $folder/passthrough.log"
        }
        puts "revision $name: latency $latency($revision) cycles with $slots($revision) slots"
    }

    # Both revisions alike and within 3 + 2 x SLOTS
    if {$slots(a) != $slots(b)} {
        fail "revision A has $slots(a) slots, revision B $slots(b)"
    }
    set bound [expr {3 + 2 * $slots(a)}]
    if {$latency(a) != $latency(b)} {
        fail "latency is $latency(a) cycles in revision A and $latency(b) in revision B"
    }
    if {$latency(a) > $bound} {
        fail "latency is $latency(a) cycles, over the bound of $bound"
    }
    puts "PASS netlist latency: $latency(a) cycles in both revisions, bound $bound with $slots(a) slots"
} on error {message} {
    fail "script error: $message"
}
