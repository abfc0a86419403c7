# Puts one more register stage in front of the residual ports, which adds a
# cycle of latency to this netlist alone
# tclsh tests/cases/netlist_latency_output_stage.tcl NETLIST DAMAGED_NETLIST
# expect: came out after
lassign $argv source target
set channel [open $source]
set text [read $channel]
close $channel

set ports [list out_valid]
for {set bit 0} {$bit < 14} {incr bit} {
    lappend ports "out_i\[$bit\]" "out_q\[$bit\]"
}
set wires {}
set stages {}
foreach port $ports {
    set early extra_[string map {[ _ ] {}} $port]
    set pattern "\\.(X|Y|Q)\\([string map {[ \\[ ] \\]} $port]\\)"
    if {[regsub -all $pattern $text ".\\1($early)" text] != 1} {
        error "$port is not driven by exactly one cell output in $source"
    }
    append wires " wire $early;\n"
    append stages " sg13g2_dfrbpq_1 ${early}_stage (.Q($port),\n    .CLK(clk),\n    .D($early),\n    .RESET_B(rst_n));\n"
}
if {![regsub {\n wire } $text "\n$wires wire " text] || ![regsub {endmodule\s*$} $text "${stages}endmodule" text]} {
    error "no wire declaration or no endmodule in $source"
}
set channel [open $target w]
puts $channel $text
close $channel
