# tclsh scripts/netsim_case.tcl CASE NETLIST WORK_DIR CHECK...
# CHECK runs on the copy of NETLIST that CASE damages, named DAMAGED in CHECK.
set name [file rootname [file tail [lindex $argv 0]]]

proc fail {reason} {
    puts "FAIL case $::name: $reason"
    exit 1
}

# Any error that escapes still ends in a verdict line
try {
    lassign $argv case netlist work
    if {[llength $argv] < 4} {
        fail "usage: tclsh scripts/netsim_case.tcl CASE NETLIST WORK_DIR CHECK..."
    }
    set channel [open $case]
    set text [read $channel]
    close $channel
    if {![regexp -line {^# expect: (.*)$} $text -> expected]} {
        fail "$case has no expect line"
    }

    file mkdir $work
    set damaged $work/damaged.v
    if {[catch {exec tclsh $case $netlist $damaged} message]} {
        fail "the case does not apply: [lindex [split $message \n] 0]"
    }
    set check [lmap word [lrange $argv 3 end] {expr {$word eq "DAMAGED" ? $damaged : $word}}]
    set status [catch {exec {*}$check 2>@1} output]
    set verdict [lindex [regexp -all -inline -line {^(?:PASS|FAIL) .*$} $output] end]
    if {!$status} {
        fail "the check passed on the damaged netlist: $verdict"
    }
    # The reason on the closing FAIL line must hold the case's expect text
    set reason [string range $verdict [expr {[string first ": " $verdict] + 2}] end]
    if {![string match "FAIL *: *" $verdict] || [string first $expected $reason] < 0} {
        fail "the check did not fail as expected: [expr {$verdict eq {} ? [lindex [split [string trim $output] \n] end] : $verdict}]"
    }
    puts "PASS case $name: $verdict"
} on error {message} {
    fail "script error: $message"
}
