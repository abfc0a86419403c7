# Ties the scan enable of one flip-flop low, so that it captures its data
# input while the others shift
# tclsh tests/cases/scan_shift_enable_low.tcl NETLIST DAMAGED_NETLIST
# expect: bits wrong
lassign $argv source target
set channel [open $source]
set text [read $channel]
close $channel

set starts [regexp -all -indices -inline {\n sg13g2_sdf\w+ [^\n]*} $text]
if {[llength $starts] < 100} {
    error "fewer than 100 scan flops in $source"
}
set start [lindex $starts 99 0]
set end [string first ";\n" $text $start]
set statement [string range $text $start $end]
if {![regsub {\.SCE\([^()]*\)} $statement {.SCE(1'b0)} damaged]} {
    error "no SCE connection in $statement"
}
set channel [open $target w]
puts -nonewline $channel [string replace $text $start $end $damaged]
close $channel
