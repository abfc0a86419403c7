# Runs one step of a long build and records its status, or prints them all
# tclsh scripts/record_step.tcl FOLDER NAME COMMAND...
# tclsh scripts/record_step.tcl FOLDER --summary
set folder [lindex $argv 0]
set name [lindex $argv 1]
file mkdir $folder

if {$name eq "--summary"} {
    set failed 0
    set names [lsort [lmap path [glob -nocomplain $folder/*.status] {file rootname [file tail $path]}]]
    if {![llength $names]} {
        puts "FAIL no step was recorded in $folder"
        exit 1
    }
    foreach step $names {
        set file [open $folder/$step.status]
        set status [string trim [read $file]]
        close $file
        if {$status eq "0"} {
            puts [format "pass  %-24s" $step]
        } else {
            puts [format "FAIL  %-24s exit %s, log %s" $step $status $folder/$step.log]
            incr failed
        }
    }
    puts "steps: [expr {[llength $names] - $failed}] passed, $failed failed"
    exit [expr {$failed > 0}]
}

# The step's own failure is recorded, not passed on, so that later steps run
set command [lrange $argv 2 end]
puts "step $name: $command"
set started [clock seconds]
set status [catch {exec -ignorestderr {*}$command >& $folder/$name.log} message options]
if {$status} {
    set code [dict get $options -errorcode]
    set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : 1}]
}
set file [open $folder/$name.status w]
puts $file $status
close $file
puts "step $name: exit $status after [expr {([clock seconds] - $started) / 60}] min, log $folder/$name.log"
