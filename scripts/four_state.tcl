# tclsh scripts/four_state.tcl rtl|NETLIST WORK_DIR
package require json
set design [lindex $argv 0]

proc fail {reason} {
    puts "FAIL four-state $::design: $reason"
    exit 1
}

# Any error that escapes still ends in a verdict line
try {
    lassign $argv design work
    set here [file dirname [file normalize [info script]]]
    if {[llength $argv] != 2} {
        fail "usage: tclsh scripts/four_state.tcl rtl|NETLIST WORK_DIR"
    }

    # Design sources
    if {$design eq "rtl"} {
        set channel [open [file dirname $here]/design.json]
        set files [dict get [json::json2dict [read $channel]] files]
        close $channel
        set sources [lmap file $files {file join [file dirname $here] $file}]
    } else {
        set sources [list $design]
    }
    foreach source $sources {
        if {![file readable $source]} {
            fail "cannot read $source"
        }
    }
    file mkdir $work
    if {[catch {exec tclsh $here/cell_models.tcl icarus $work} models]} {
        fail $models
    }

    # Simulation
    set compile [list iverilog -g2012 -DFUNCTIONAL -s four_state_bench -o $work/four_state.vvp \
        $here/four_state.sv {*}$sources {*}$models]
    if {[catch {exec timeout 600 {*}$compile >& $work/compile.log} message]} {
        fail "iverilog failed ($message), see $work/compile.log"
    }
    catch {exec timeout 900 vvp -n $work/four_state.vvp >& $work/four_state.log}
    set channel [open $work/four_state.log]
    set log [read $channel]
    close $channel
    if {![regexp -line {^FOUR STATE (PASS|FAIL): (.*)$} $log -> verdict detail]} {
        fail "simulation gave no verdict, see $work/four_state.log"
    }
    if {$verdict ne "PASS"} {
        fail "$detail, see $work/four_state.log"
    }
    puts "PASS four-state $design: $detail"
} on error {message} {
    fail "script error: $message"
}
