# Runs a project check on the clean design and on each damaged case
# tclsh scripts/check_cases.tcl PREFIX COMMAND: the check must pass on the
# clean design and fail on each tests/cases/PREFIX_*.tcl, on the check that
# the case names in its 'expect:' line. The runs go side by side, each with
# the thread count that COMMAND gives it.
lassign $argv prefix command
set passed 0
set failed 0
set folder build/check_cases/$prefix
file delete -force $folder
file mkdir $folder

set cases [concat [list ""] [lsort [glob tests/cases/${prefix}_*.tcl]]]
set script {}
foreach case $cases {
    set stem [expr {$case eq "" ? "clean" : [file rootname [file tail $case]]}]
    set path [expr {$case eq "" ? "" : [file normalize $case]}]
    lappend script "(CHECK_CASE='$path' $command > $folder/$stem.log 2>&1; echo \$? > $folder/$stem.status) &"
}
lappend script wait
exec sh -c [join $script "\n"]

proc result {folder stem} {
    set file [open $folder/$stem.status]
    set status [string trim [read $file]]
    close $file
    set file [open $folder/$stem.log]
    set output [read $file]
    close $file
    return [list $status $output]
}

lassign [result $folder clean] status output
if {$status == 0 && [regexp {passed, 0 failed} $output]} {
    puts "ok   clean design passes"
    incr passed
} else {
    puts "FAIL clean design: [join [lsearch -all -inline [split $output \n] FAIL*] {; }]"
    incr failed
}

foreach case [lrange $cases 1 end] {
    set file [open $case]
    set text [read $file]
    close $file
    set stem [file rootname [file tail $case]]
    if {![regexp {# expect: ([^\n]+)} $text -> expected]} {
        puts "FAIL $stem has no expect line"
        incr failed
        continue
    }
    lassign [result $folder $stem] status output
    if {$status != 0 && [lsearch -exact [split $output \n] "FAIL $expected"] >= 0} {
        puts "ok   $stem fails '$expected'"
        incr passed
    } else {
        puts "FAIL $stem did not fail '$expected'"
        incr failed
    }
}
puts "$passed passed, $failed failed"
exit [expr {$failed != 0}]
