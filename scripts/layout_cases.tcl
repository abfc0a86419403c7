# Runs a layout check on its own input and on each tests/cases/PREFIX_* case
# tclsh scripts/layout_cases.tcl PREFIX COMMAND
# Without a case the check must pass. A case's 'expect:' line is either 'pass'
# or a text that the reason on the check's closing FAIL line must contain.
lassign $argv prefix command

# Runs go one after another, each with the threads that COMMAND gives it.
set time_limit 3600
set folder build/layoutchk/cases/$prefix
file delete -force $folder
file mkdir $folder

proc run {folder stem case command limit} {
    set ::env(CHECK_CASE) $case
    set log $folder/$stem.log
    set status 0
    set start [clock seconds]
    if {[catch {exec timeout $limit sh -c $command >& $log}]} {
        lassign $::errorCode kind pid code
        set status [expr {$kind eq "CHILDSTATUS" ? $code : 255}]
    }
    set file [open $log]
    set lines [lsearch -all -inline -not [split [read $file] \n] ""]
    close $file
    return [list $status [lindex $lines end] [expr {[clock seconds] - $start}]]
}

set passed 0
set failed 0
set cases [lsort [glob -nocomplain tests/cases/${prefix}_*]]
if {![llength $cases]} {
    puts "FAIL no cases named tests/cases/${prefix}_*"
    exit 1
}
foreach case [concat [list ""] $cases] {
    if {$case eq ""} {
        set stem clean
        set expected pass
    } else {
        set stem [file rootname [file tail $case]]
        set file [open $case]
        set text [read $file]
        close $file
        if {![regexp {# expect: ([^\n]+)} $text -> expected]} {
            puts "FAIL $stem has no expect line"
            incr failed
            continue
        }
        set case [file normalize $case]
    }
    lassign [run $folder $stem $case $command $time_limit] status last seconds
    if {$status == 124} {
        set last "timed out after $time_limit s"
    }
    if {$expected eq "pass"} {
        set good [expr {$status == 0 && [string match "PASS *" $last]}]
    } else {
        set reason [string range $last [expr {[string first ": " $last] + 2}] end]
        set good [expr {$status != 0 && [string match "FAIL *: *" $last] && [string first $expected $reason] >= 0}]
    }
    if {$good} {
        puts [format "ok   %-28s %4d s  %s" $stem $seconds $last]
        incr passed
    } else {
        puts [format "FAIL %-28s %4d s  expected %s, status %d: %s" $stem $seconds $expected $status $last]
        incr failed
    }
}
puts "$passed passed, $failed failed"
exit [expr {$failed != 0}]
