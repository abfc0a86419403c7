# tclsh scripts/cell_models.tcl icarus|verilator WORK_DIR
# Prints the cell and memory model files for a netlist simulation.
package require json
lassign $argv simulator work
set root [file dirname [file dirname [file normalize [info script]]]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc need {path} {
    if {![file readable $path]} {
        error "missing model $path"
    }
    return $path
}

# Memories
set channel [open $root/design.json]
set design [json::json2dict [read $channel]]
close $channel
set sram $kit/sg13g2_sram/verilog
set models [list [need $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v] [need $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v]]
foreach macro [dict get $design macros] {
    lappend models [need $sram/$macro.v]
}

file mkdir $work
switch $simulator {
    icarus {
        # The kit's flip-flops get 100 ps from clock to Q in a copy. With zero
        # delay, a flop early in the clock tree changes its Q before a flop
        # deeper in the tree has sampled it, and scan chains lose bits.
        set channel [open [need $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v]]
        set cells [read $channel]
        close $channel
        set delayed {}
        foreach module [split [string map {endmodule \x01} $cells] \x01] {
            if {[string match *ihp_dff* $module]} {
                if {![string match "*buf (Q, *" $module]} {
                    regexp {module\s+(\w+)} $module -> name
                    error "no Q buffer to delay in $name"
                }
                set module [string map {"buf (Q," "buf #0.1 (Q," "buf (Q_N," "buf #0.1 (Q_N,"} $module]
            }
            lappend delayed $module
        }
        set channel [open $work/sg13g2_stdcell_delayed.v w]
        puts -nonewline $channel [join $delayed endmodule]
        close $channel
        lappend models $work/sg13g2_stdcell_delayed.v [need $kit/sg13g2_stdcell/verilog/sg13g2_udp.v]
    }
    verilator {
        # The kit's models rest on primitives with timing-check delayed
        # inputs, which Verilator leaves undriven. Cells come from the
        # Liberty file instead, except the clock gate, which it cannot read.
        set liberty [need $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
        exec env TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/sg13g2_liberty.v" >& $work/liberty.log
        lappend models $work/sg13g2_liberty.v [need $root/tb/sg13g2_slgcp_1.v]
    }
    default {
        error "unknown simulator '$simulator'"
    }
}
puts $models
