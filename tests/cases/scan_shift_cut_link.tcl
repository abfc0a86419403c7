# Leaves the scan data pin of one flip-flop open, which cuts its chain
# tclsh tests/cases/scan_shift_cut_link.tcl NETLIST DAMAGED_NETLIST
# expect: has no SCD connection
lassign $argv source target
set channel [open $source]
set text [read $channel]
close $channel

# The hundredth scan flop in the file, so that the cut lies inside a chain
set starts [regexp -all -indices -inline {\n sg13g2_sdf\w+ [^\n]*} $text]
if {[llength $starts] < 100} {
    error "fewer than 100 scan flops in $source"
}
set start [lindex $starts 99 0]
set end [string first ";\n" $text $start]
set statement [string range $text $start $end]
if {![regsub {\.SCD\([^()]*\)} $statement {.SCD()} damaged]} {
    error "no SCD connection in $statement"
}
set channel [open $target w]
puts -nonewline $channel [string replace $text $start $end $damaged]
close $channel
