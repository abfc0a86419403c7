# Leaves the reset pin of the out_valid register open, so that it never
# leaves the unknown state
# tclsh tests/cases/four_state_reset_open.tcl NETLIST DAMAGED_NETLIST
# expect: unknown out_valid
lassign $argv source target
set channel [open $source]
set text [read $channel]
close $channel

if {![regexp -indices {\n sg13g2_\w+ \\\S*/out_valid\$_DFF\w* [^;]*;} $text span]} {
    error "no out_valid register in $source"
}
lassign $span start end
set statement [string range $text $start $end]
if {![regsub {\.RESET_B\([^()]*\)} $statement {.RESET_B()} damaged]} {
    error "no RESET_B connection in $statement"
}
set channel [open $target w]
puts -nonewline $channel [string replace $text $start $end $damaged]
close $channel
