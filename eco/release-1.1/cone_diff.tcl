# Changed cones between two flat netlists, for the functional ECO
# tclsh flow/cone_diff.tcl LIBERTY OLD.blif NEW.blif OUT.tcl
#
# Registers, macros and ports keep their names from one synthesis to the
# next, but ABC renames every gate and net. Each endpoint (a data, reset or
# clock pin of a register, clock gate or macro, or an output port) is
# therefore compared through its fan-in cone, with the cone's leaves
# (register and macro outputs, input ports, constants) matched by name.
# A cone is unchanged when its structure is the same, with buffers taken as
# wires, drive strengths ignored and the inputs of symmetric gates sorted.
# Where the structure differs, a simulation of 2,048 random leaf values
# decides: a differing value proves a change. An endpoint whose structure
# differs and whose values agree is taken as changed too, because nothing
# here proves it equal, and copying an equal cone is still correct.

lassign $argv liberty_path old_path new_path out_path
if {[llength $argv] != 4} {
    puts stderr "usage: tclsh flow/cone_diff.tcl LIBERTY OLD.blif NEW.blif OUT.tcl"
    exit 1
}
set patterns 2048
set mask [expr {(1 << $patterns) - 1}]

# Liberty: pins, directions and functions of the standard cells
# Macros (the SRAMs) are not in this file, and every pin that the netlist
# gives them is then taken as an input, except their data outputs (DOUT).
proc read_liberty {path} {
    set channel [open $path]
    set cell ""
    set pin ""
    set depth 0
    set cell_depth -1
    set pin_depth -1
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set cell $name
            set cell_depth $depth
            set ::cell_kind($cell) logic
            set ::cell_outputs($cell) {}
            set ::cell_inputs($cell) {}
        } elseif {$cell ne "" && [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name] && $pin_depth < 0} {
            set pin $name
            set pin_depth $depth
        } elseif {$cell ne "" && [regexp {^\s*(ff|latch|statetable)\s*\(} $line]} {
            set ::cell_kind($cell) sequential
        } elseif {$cell ne "" && [regexp {clock_gating_integrated_cell} $line]} {
            set ::cell_kind($cell) sequential
        } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*"?(\w+)"?} $line -> direction]} {
            if {$direction eq "output"} {
                lappend ::cell_outputs($cell) $pin
            } elseif {$direction eq "input"} {
                lappend ::cell_inputs($cell) $pin
            }
        } elseif {$pin ne "" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
            set ::cell_function($cell,$pin) $function
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$pin ne "" && $depth <= $pin_depth} {
            set pin ""
            set pin_depth -1
        }
        if {$cell ne "" && $depth <= $cell_depth} {
            set cell ""
            set cell_depth -1
        }
    }
    close $channel
}
read_liberty $liberty_path

# Each combinational output becomes a procedure of its inputs, on integers
# that hold one bit per pattern.
proc compile_function {cell pin} {
    set function $::cell_function($cell,$pin)
    set expression [string map {! ~ * & + |} $function]
    set arguments [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
    foreach argument $arguments {
        set expression [regsub -all "\\m$argument\\M" $expression "\$$argument"]
    }
    set expression [regsub -all {(^|[^A-Za-z0-9_$])1($|[^A-Za-z0-9_])} $expression {\1(-1)\2}]
    proc function_${cell}_$pin $arguments "expr {$expression}"
    set ::function_arguments($cell,$pin) $arguments
}
foreach key [array names cell_function] {
    lassign [split $key ,] cell pin
    if {$cell_kind($cell) eq "logic"} {
        compile_function $cell $pin
    }
}

# Netlist
# BLIF from Yosys: .subckt lines with .cname for the instance name, .conn for
# nets joined by a port, $false and $true for constants.
proc read_blif {path side} {
    upvar #0 ${side}_cells cells ${side}_type type ${side}_pins pins ${side}_parent parent
    upvar #0 ${side}_inputs inputs ${side}_outputs outputs
    set channel [open $path]
    set text [read $channel]
    close $channel
    set text [string map [list "\\\n" " "] $text]
    set cells {}
    set inputs {}
    set outputs {}
    set pending ""
    foreach line [split $text "\n"] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            .inputs { lappend inputs {*}[lrange $words 1 end] }
            .outputs { lappend outputs {*}[lrange $words 1 end] }
            .subckt {
                set pending [list [lindex $words 1] [lrange $words 2 end]]
            }
            .cname {
                set name [lindex $words 1]
                lassign $pending cell_type connections
                lappend cells $name
                set type($name) $cell_type
                set pin_nets {}
                foreach connection $connections {
                    set split [string first = $connection]
                    lappend pin_nets [string range $connection 0 [expr {$split - 1}]] \
                        [string range $connection [expr {$split + 1}] end]
                }
                set pins($name) $pin_nets
            }
            .conn {
                lassign [lrange $words 1 2] from to
                set parent([find_net $side $to]) [find_net $side $from]
            }
        }
    }
}

proc find_net {side net} {
    upvar #0 ${side}_parent parent
    set root $net
    while {[info exists parent($root)]} {
        set root $parent($root)
    }
    while {$net ne $root} {
        set next $parent($net)
        set parent($net) $root
        set net $next
    }
    return $root
}

# Drivers and loads of each net, with nets joined by .conn merged
proc index_netlist {side} {
    upvar #0 ${side}_cells cells ${side}_type type ${side}_pins pins
    upvar #0 ${side}_driver driver ${side}_loads loads ${side}_inputs inputs
    upvar #0 ${side}_parent parent ${side}_aliases aliases
    foreach net [array names parent] {
        lappend aliases([find_net $side $net]) $net
    }
    foreach port $inputs {
        set driver([find_net $side $port]) [list port $port]
    }
    foreach cell $cells {
        set cell_type $type($cell)
        set merged {}
        foreach {pin net} $pins($cell) {
            set net [find_net $side $net]
            lappend merged $pin $net
            if {[is_output $cell_type $pin]} {
                set driver($net) [list cell $cell $pin]
            } else {
                lappend loads($net) [list $cell $pin]
            }
        }
        set pins($cell) $merged
    }
}

proc is_output {cell_type pin} {
    if {[info exists ::cell_outputs($cell_type)]} {
        return [expr {$pin in $::cell_outputs($cell_type)}]
    }
    return [string match DOUT* [regsub {^[A-Z]_} $pin {}]]
}

proc cell_kind {cell_type} {
    if {[info exists ::cell_kind($cell_type)]} {
        return $::cell_kind($cell_type)
    }
    return macro
}

# Register names
# Yosys names most registers after their signal, but some only by number
# (u_regs/_1596_), and those numbers change from one synthesis to the next.
# Such a register is known by the name of the net at its output instead.
proc anonymous {name} {
    return [regexp {(^|/)_[0-9]+_$} $name]
}

proc net_name {side net} {
    upvar #0 ${side}_aliases aliases
    set names [list $net]
    if {[info exists aliases($net)]} {
        lappend names {*}$aliases($net)
    }
    set best ""
    foreach name $names {
        if {[anonymous $name]} continue
        if {$best eq "" || [llength [split $name /]] < [llength [split $best /]]
                || ([llength [split $name /]] == [llength [split $best /]] && [string compare $name $best] < 0)} {
            set best $name
        }
    }
    return $best
}

# A register that resets to one is built as a register that resets to zero
# with an inverter at its output (u_regs/_1632_, which drives slot_step[3]
# through sg13g2_inv_1), so an inverter or buffer behind it may carry the name.
proc output_name {side cell} {
    upvar #0 ${side}_pins pins ${side}_loads loads ${side}_type type
    foreach pin {Q Q_N} {
        if {![dict exists $pins($cell) $pin]} continue
        set net [dict get $pins($cell) $pin]
        set name [net_name $side $net]
        if {$name ne ""} {
            return "$pin:$name"
        }
    }
    foreach pin {Q Q_N} {
        if {![dict exists $pins($cell) $pin]} continue
        set net [dict get $pins($cell) $pin]
        if {![info exists loads($net)]} continue
        set names {}
        foreach load $loads($net) {
            lassign $load load_cell
            set load_type $type($load_cell)
            foreach output [lindex [array get ::cell_outputs $load_type] 1] {
                set function [lindex [array get ::cell_function $load_type,$output] 1]
                if {$function in {A (A)}} {
                    set polarity ""
                } elseif {$function in {!A !(A)}} {
                    set polarity "~"
                } else {
                    continue
                }
                set name [net_name $side [dict get $pins($load_cell) $output]]
                if {$name ne ""} {
                    lappend names "$pin$polarity:$name"
                }
            }
        }
        if {[llength $names]} {
            return [lindex [lsort $names] 0]
        }
    }
    return ""
}

proc assign_keys {side} {
    upvar #0 ${side}_cells cells ${side}_type type ${side}_pins pins ${side}_key key ${side}_by_key by_key
    foreach cell $cells {
        if {[cell_kind $type($cell)] eq "logic"} continue
        set key($cell) $cell
        if {[anonymous $cell]} {
            set found [output_name $side $cell]
            if {$found ne ""} {
                set key($cell) $found
            }
        }
        if {[info exists by_key($key($cell))]} {
            puts stderr "$side: $cell and $by_key($key($cell)) are both known as $key($cell)"
            exit 1
        }
        set by_key($key($cell)) $cell
    }
}

# Leaves: names shared by both netlists
proc leaf_name {side net} {
    upvar #0 ${side}_driver driver ${side}_type type
    if {$net in {$false $true $undef}} {
        return "const:$net"
    }
    if {![info exists driver($net)]} {
        return "undriven"
    }
    set source $driver($net)
    if {[lindex $source 0] eq "port"} {
        return "port:[lindex $source 1]"
    }
    lassign $source - cell pin
    if {[cell_kind $type($cell)] ne "logic"} {
        return "leaf:[set ::${side}_key($cell)]/$pin"
    }
    return ""
}

# Structure
# Every net gets a number, equal in both netlists exactly when the structure
# of its cone is equal. Buffers pass their input's number, and the inputs of
# gates whose function is symmetric are sorted.
set structure_ids [dict create]
proc structure_id {key} {
    if {![dict exists $::structure_ids $key]} {
        dict set ::structure_ids $key [dict size $::structure_ids]
    }
    return [dict get $::structure_ids $key]
}

proc symmetric {cell_type} {
    return [regexp {^sg13g2_(nand|nor|and|or|xor|xnor)[234]_} $cell_type]
}

proc structure_of {side net} {
    upvar #0 ${side}_structure structure ${side}_driver driver ${side}_type type ${side}_pins pins
    set stack [list $net]
    while {[llength $stack]} {
        set net [lindex $stack end]
        if {[info exists structure($net)]} {
            set stack [lreplace $stack[set stack {}] end end]
            continue
        }
        set leaf [leaf_name $side $net]
        if {$leaf ne ""} {
            set structure($net) [structure_id $leaf]
            set stack [lreplace $stack[set stack {}] end end]
            continue
        }
        lassign $driver($net) - cell pin
        set cell_type $type($cell)
        set missing {}
        set inputs {}
        foreach {input input_net} $pins($cell) {
            if {[is_output $cell_type $input]} continue
            if {![info exists structure($input_net)]} {
                lappend missing $input_net
            } else {
                lappend inputs $input $structure($input_net)
            }
        }
        if {[llength $missing]} {
            lappend stack {*}$missing
            continue
        }
        set stack [lreplace $stack[set stack {}] end end]
        set function $::cell_function($cell_type,$pin)
        if {$function eq "A" || $function eq "(A)"} {
            set structure($net) [dict get $inputs A]
            continue
        }
        if {[symmetric $cell_type]} {
            set inputs [lsort -integer [dict values $inputs]]
        } else {
            set inputs [lsort -stride 2 -index 0 $inputs]
        }
        set base [regsub {_[0-9]+$} $cell_type {}]
        set structure($net) [structure_id [list $base $pin $inputs]]
    }
    return $structure($net)
}

# Values
# Leaves take random patterns drawn from their names, so that a leaf has the
# same patterns in both netlists. An inverted register output takes the
# complement of its register's patterns.
proc leaf_pattern {name} {
    set state [expr {[zlib crc32 $name] | 1}]
    set value 0
    for {set word 0} {$word < $::patterns / 32} {incr word} {
        set state [expr {($state * 1103515245 + 12345) & 0xffffffff}]
        set high [expr {$state >> 16}]
        set state [expr {($state * 1103515245 + 12345) & 0xffffffff}]
        set value [expr {($value << 32) | ($high << 16) | ($state >> 16)}]
    }
    return $value
}

proc value_of {side net} {
    upvar #0 ${side}_value value ${side}_driver driver ${side}_type type ${side}_pins pins
    set stack [list $net]
    while {[llength $stack]} {
        set net [lindex $stack end]
        if {[info exists value($net)]} {
            set stack [lreplace $stack[set stack {}] end end]
            continue
        }
        set leaf [leaf_name $side $net]
        if {$leaf ne ""} {
            switch -glob -- $leaf {
                {const:$false} { set value($net) 0 }
                {const:$true} { set value($net) $::mask }
                leaf:*/Q_N {
                    set value($net) [expr {~[leaf_pattern [string range $leaf 0 end-2]] & $::mask}]
                }
                default { set value($net) [leaf_pattern $leaf] }
            }
            set stack [lreplace $stack[set stack {}] end end]
            continue
        }
        lassign $driver($net) - cell pin
        set cell_type $type($cell)
        set missing {}
        set arguments {}
        foreach argument $::function_arguments($cell_type,$pin) {
            set input_net [dict get $pins($cell) $argument]
            if {![info exists value($input_net)]} {
                lappend missing $input_net
            } else {
                lappend arguments $value($input_net)
            }
        }
        if {[llength $missing]} {
            lappend stack {*}$missing
            continue
        }
        set stack [lreplace $stack[set stack {}] end end]
        set value($net) [expr {[function_${cell_type}_$pin {*}$arguments] & $::mask}]
    }
    return $value($net)
}

# Endpoints of a netlist: name -> net, for every input pin of a register,
# clock gate or macro, and every output port
proc endpoints {side} {
    upvar #0 ${side}_cells cells ${side}_type type ${side}_pins pins ${side}_outputs outputs ${side}_key key
    set result [dict create]
    foreach cell $cells {
        if {[cell_kind $type($cell)] eq "logic"} continue
        foreach {pin net} $pins($cell) {
            if {![is_output $type($cell) $pin]} {
                dict set result "$key($cell)/$pin" $net
            }
        }
    }
    foreach port $outputs {
        dict set result "port:$port" [find_net $side $port]
    }
    return $result
}

set started [clock seconds]
foreach {side path} [list old $old_path new $new_path] {
    read_blif $path $side
    index_netlist $side
    foreach cell [set ${side}_cells] {
        set cell_type [set ${side}_type($cell)]
        if {[cell_kind $cell_type] eq "logic" && ![info exists cell_outputs($cell_type)]} {
            puts stderr "$cell_type is not in $liberty_path"
            exit 1
        }
    }
    assign_keys $side
    set ${side}_endpoints [endpoints $side]
    puts "$side: [llength [set ${side}_cells]] cells, [dict size [set ${side}_endpoints]] endpoints ($path)"
}

# Sequential cells and macros by name
# A register keeps its kind. Drive strength may differ, and a layout's scan
# flip-flop stands for the plain one of the netlist.
proc cell_family {cell_type} {
    return [regsub {^sg13g2_sdf} [regsub {_[0-9]+$} $cell_type {}] {sg13g2_df}]
}

set removed {}
foreach key [array names old_by_key] {
    if {![info exists new_by_key($key)]} {
        lappend removed $old_by_key($key)
    }
}
set added {}
foreach key [array names new_by_key] {
    set cell $new_by_key($key)
    if {![info exists old_by_key($key)]} {
        lappend added $cell
        continue
    }
    set old_cell $old_by_key($key)
    if {[cell_family $new_type($cell)] ne [cell_family $old_type($old_cell)]} {
        puts stderr "$old_cell is a $old_type($old_cell) in the old netlist and $cell a $new_type($cell) in the new one"
        exit 1
    }
}
set added [lsort $added]
set removed [lsort $removed]

# Names in the layout: the old netlist's for what both netlists hold
proc layout_name {key} {
    if {[info exists ::old_by_key($key)]} {
        return $::old_by_key($key)
    }
    return $::new_by_key($key)
}

proc layout_endpoint {endpoint} {
    if {[string match port:* $endpoint]} {
        return $endpoint
    }
    regexp {^(.*)/([^/]+)$} $endpoint -> key pin
    return "[layout_name $key]/$pin"
}

# Compare every endpoint
set changed {}
set suspects {}
set by_structure 0
set by_value 0
dict for {endpoint new_net} $new_endpoints {
    if {![dict exists $old_endpoints $endpoint]} {
        lappend changed $endpoint
        continue
    }
    set old_net [dict get $old_endpoints $endpoint]
    if {[structure_of old $old_net] == [structure_of new $new_net]} {
        incr by_structure
        continue
    }
    if {[value_of old $old_net] != [value_of new $new_net]} {
        lappend changed $endpoint
        incr by_value
    } else {
        lappend suspects $endpoint
    }
}

# Proofs
# A group of net pairs, one net of each netlist in a pair, is written as two
# modules of kit cells with the leaves as shared inputs and a miter that
# compares each pair. Yosys maps it to gates and ABC's iprove proves all
# pairs at once, which handles the slots' product trees where a plain SAT
# call per output did not end in ten minutes. Where ABC finds a difference,
# its counterexample is simulated on every pair, the pairs that it separates
# are dropped and the rest proved again. What has no proof in the time limit
# counts as different.
proc cone_cells_of {side nets} {
    upvar #0 ${side}_driver driver
    set cells [dict create]
    set seen [dict create]
    set stack $nets
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lreplace $stack[set stack {}] end end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {[leaf_name $side $net] ne ""} continue
        lassign $driver($net) - cell
        if {[dict exists $cells $cell]} continue
        dict set cells $cell 1
        foreach {pin input} [set ::${side}_pins($cell)] {
            if {![is_output [set ::${side}_type($cell)] $pin]} {
                lappend stack $input
            }
        }
    }
    return [dict keys $cells]
}

# One side's cones as a module with outputs e0 to eN, each inverted where asked
proc write_cone_module {channel side module nets inverted} {
    upvar #0 ${side}_type type ${side}_pins pins
    set cells [cone_cells_of $side $nets]
    set wires [dict create]
    set body {}
    set index 0
    foreach cell $cells {
        set connections {}
        foreach {pin net} $pins($cell) {
            lappend connections ".$pin\([proof_net $side $net wires body]\)"
        }
        lappend body "  $type($cell) c[incr index] ([join $connections {, }]);"
    }
    set outputs {}
    set index 0
    foreach net $nets invert $inverted {
        set port "e$index"
        incr index
        lappend outputs $port
        lappend body "  assign $port = [expr {$invert ? "~" : ""}][proof_net $side $net wires body];"
    }
    set inputs [lsort -unique [dict values $::proof_leaves]]
    puts $channel "module $module ([join [concat $inputs $outputs] {, }]);"
    foreach input $inputs {
        puts $channel "  input $input;"
    }
    foreach output $outputs {
        puts $channel "  output $output;"
    }
    dict for {net wire} $wires {
        if {[string match {[01]*} $wire] || $wire in $inputs} continue
        puts $channel "  wire $wire;"
    }
    puts $channel [join $body "\n"]
    puts $channel "endmodule"
}

proc proof_net {side net wires_name body_name} {
    upvar $wires_name wires $body_name body
    if {[dict exists $wires $net]} {
        return [dict get $wires $net]
    }
    set leaf [leaf_name $side $net]
    switch -glob -- $leaf {
        {const:$false} { set wire "1'b0" }
        {const:$true} { set wire "1'b1" }
        "" { set wire "${side}_[dict size $wires]" }
        leaf:*/Q_N {
            set wire "${side}_[dict size $wires]"
            lappend body "  assign $wire = ~[proof_leaf [string range $leaf 0 end-2]];"
        }
        default { set wire [proof_leaf $leaf] }
    }
    dict set wires $net $wire
    return $wire
}

proc proof_leaf {leaf} {
    if {![dict exists $::proof_leaves $leaf]} {
        dict set ::proof_leaves $leaf "l[dict size $::proof_leaves]"
    }
    return [dict get $::proof_leaves $leaf]
}

# Value of a net for one input vector: leaf -> 0 or 1
proc vector_bit {vector leaf} {
    if {[dict exists $vector $leaf]} {
        return [dict get $vector $leaf]
    }
    return 0
}

proc vector_value {side net vector} {
    upvar #0 ${side}_driver driver ${side}_type type ${side}_pins pins
    upvar 1 cache cache
    set stack [list $net]
    while {[llength $stack]} {
        set net [lindex $stack end]
        if {[info exists cache($side,$net)]} {
            set stack [lreplace $stack[set stack {}] end end]
            continue
        }
        set leaf [leaf_name $side $net]
        if {$leaf ne ""} {
            switch -glob -- $leaf {
                {const:$false} { set bit 0 }
                {const:$true} { set bit 1 }
                leaf:*/Q_N { set bit [expr {1 - [vector_bit $vector [string range $leaf 0 end-2]]}] }
                default { set bit [vector_bit $vector $leaf] }
            }
            set cache($side,$net) $bit
            set stack [lreplace $stack[set stack {}] end end]
            continue
        }
        lassign $driver($net) - cell pin
        set cell_type $type($cell)
        set missing {}
        set arguments {}
        foreach argument $::function_arguments($cell_type,$pin) {
            set input_net [dict get $pins($cell) $argument]
            if {![info exists cache($side,$input_net)]} {
                lappend missing $input_net
            } else {
                lappend arguments $cache($side,$input_net)
            }
        }
        if {[llength $missing]} {
            lappend stack {*}$missing
            continue
        }
        set stack [lreplace $stack[set stack {}] end end]
        set cache($side,$net) [expr {[function_${cell_type}_$pin {*}$arguments] & 1}]
    }
    return $cache($side,$net)
}

# Pairs are {old_net new_net inverted}. The result is the list of proved
# pairs.
proc prove_pairs {pairs folder name} {
    set verilog $folder/proof_$name.v
    set miter $folder/proof_$name.aig
    set log $folder/proof_$name.log
    file delete -force $log
    set dropped 0
    set rounds 0
    while {[llength $pairs]} {
        set ::proof_leaves [dict create]
        set channel [open $verilog w]
        # Leaves are gathered while the modules are written, so both are
        # written twice and the second pass, with every leaf known, is kept.
        foreach pass {1 2} {
            chan truncate $channel 0
            seek $channel 0
            write_cone_module $channel old gold [lmap pair $pairs {lindex $pair 0}] [lmap pair $pairs {lindex $pair 2}]
            write_cone_module $channel new gate [lmap pair $pairs {lindex $pair 1}] [lrepeat [llength $pairs] 0]
        }
        set inputs [lsort -unique [dict values $::proof_leaves]]
        set ports [lmap input $inputs {string cat ".$input" "($input)"}]
        set outputs {}
        for {set index 0} {$index < [llength $pairs]} {incr index} {
            lappend outputs o$index
        }
        puts $channel "module miter ([join [concat $inputs $outputs] {, }]);"
        foreach input $inputs {
            puts $channel "  input $input;"
        }
        for {set index 0} {$index < [llength $pairs]} {incr index} {
            puts $channel "  output o$index;"
            puts $channel "  wire g$index;"
            puts $channel "  wire h$index;"
            puts $channel "  assign o$index = g$index ^ h$index;"
        }
        set gold_ports $ports
        set gate_ports $ports
        for {set index 0} {$index < [llength $pairs]} {incr index} {
            lappend gold_ports ".e$index\(g$index\)"
            lappend gate_ports ".e$index\(h$index\)"
        }
        puts $channel "  gold u_gold ([join $gold_ports {, }]);"
        puts $channel "  gate u_gate ([join $gate_ports {, }]);"
        puts $channel "endmodule"
        close $channel

        file delete -force $miter
        set script [join [list \
            "read_liberty -ignore_miss_func $::liberty_path" \
            "read_verilog $verilog" \
            "hierarchy -check -top miter" \
            "flatten" \
            "techmap" \
            "opt -fast" \
            "aigmap" \
            "write_aiger -map $miter.map $miter"] "; "]
        if {[catch {exec timeout $::proof_seconds yosys -q -p $script >> $log 2>@1}] || ![file exists $miter]} {
            puts "  $name: no miter for [llength $pairs] pairs, see $log"
            return {}
        }
        file delete -force $miter.cex
        catch {exec timeout $::proof_seconds yosys-abc -c "&r $miter; &put; iprove; write_cex -n $miter.cex" >> $log 2>@1}
        set channel [open $log]
        set text [read $channel]
        close $channel
        set verdicts [regexp -all -inline -line {^(UNSATISFIABLE|SATISFIABLE \(output = (\d+)\)|UNDECIDED).*$} $text]
        set verdict [lindex $verdicts end-2]
        set output [lindex $verdicts end]
        if {[string match UNSATISFIABLE* $verdict]} {
            return $pairs
        }
        if {![string match SATISFIABLE* $verdict] || [incr rounds] > $::proof_rounds || ![file exists $miter.cex]} {
            puts "  $name: no proof for [llength $pairs] pairs, see $log"
            return {}
        }

        # The counterexample's inputs by leaf
        set wire_leaf [dict create]
        dict for {leaf wire} $::proof_leaves {
            dict set wire_leaf $wire $leaf
        }
        set input_leaf [dict create]
        set channel [open $miter.map]
        foreach line [split [read $channel] "\n"] {
            if {[regexp {^input (\d+) \d+ (\S+)$} $line -> index wire] && [dict exists $wire_leaf $wire]} {
                dict set input_leaf $index [dict get $wire_leaf $wire]
            }
        }
        close $channel
        set vector [dict create]
        set channel [open $miter.cex]
        foreach line [split [read $channel] "\n"] {
            if {![regexp {^pi(\d+)@0=([01])$} $line -> index bit]} continue
            scan $index %d index
            if {[dict exists $input_leaf $index]} {
                dict set vector [dict get $input_leaf $index] $bit
            }
        }
        close $channel
        array unset cache
        set kept {}
        foreach pair $pairs {
            lassign $pair old_net new_net inverted
            if {([vector_value old $old_net $vector] ^ $inverted) == [vector_value new $new_net $vector]} {
                lappend kept $pair
            }
        }
        if {[llength $kept] == [llength $pairs]} {
            set kept [lreplace $pairs $output $output]
        }
        incr dropped [expr {[llength $pairs] - [llength $kept]}]
        set pairs $kept
    }
    return {}
}

set proof_seconds 900
set proof_rounds 20
set folder [file join [file dirname $out_path] proofs]
file delete -force $folder
file mkdir $folder

# Endpoints whose structure differs and whose values agree
set units [dict create]
foreach endpoint $suspects {
    dict lappend units [lindex [split [string map {port: top/} [layout_endpoint $endpoint]] /] 0] $endpoint
}
set proved_equal 0
set unproven 0
dict for {unit endpoints} $units {
    set pairs [lmap endpoint $endpoints {
        list [dict get $old_endpoints $endpoint] [dict get $new_endpoints $endpoint] 0
    }]
    set proved [dict create]
    foreach pair [prove_pairs $pairs $folder endpoints_[regsub -all {[^A-Za-z0-9_]} $unit _]] {
        dict set proved [lindex $pair 1] 1
    }
    puts "  $unit: [llength $endpoints] endpoints, [dict size $proved] proved equal"
    foreach endpoint $endpoints {
        if {[dict exists $proved [dict get $new_endpoints $endpoint]]} {
            incr proved_equal
        } else {
            lappend changed $endpoint
            incr unproven
        }
    }
}

set dropped 0
dict for {endpoint old_net} $old_endpoints {
    if {![dict exists $new_endpoints $endpoint]} {
        incr dropped
    }
}

# New cones
# Every combinational cell behind a changed endpoint, up to the leaves. A net
# whose structure equals that of a net in the old netlist also names the old
# driver, which the ECO uses where it still stands in the layout, so that only
# what is really new is copied.
array set old_by_structure {}
foreach net [array names old_driver] {
    if {[info exists old_structure($net)]} continue
    structure_of old $net
}
foreach net [array names old_structure] {
    if {![info exists old_driver($net)]} continue
    set source $old_driver($net)
    if {[lindex $source 0] ne "cell"} continue
    lassign $source - cell pin
    set function ""
    if {[info exists cell_function($old_type($cell),$pin)]} {
        set function $cell_function($old_type($cell),$pin)
    }
    if {$function in {A (A)}} continue
    if {[cell_kind $old_type($cell)] ne "logic"} continue
    set old_by_structure($old_structure($net)) [list $cell $pin]
}

set cone_cells [dict create]
set cone_nets [dict create]
set stack {}
foreach endpoint $changed {
    lappend stack [dict get $new_endpoints $endpoint]
}
foreach cell $added {
    foreach {pin net} $new_pins($cell) {
        if {![is_output $new_type($cell) $pin]} {
            lappend stack $net
        }
    }
}
set roots $stack
set reused 0
while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lreplace $stack[set stack {}] end end]
    if {[dict exists $cone_nets $net]} continue
    set leaf [leaf_name new $net]
    if {$leaf ne ""} {
        dict set cone_nets $net [list $leaf]
        continue
    }
    set choices {}
    set id [structure_of new $net]
    if {[info exists old_by_structure($id)]} {
        lappend choices [concat old $old_by_structure($id)]
        incr reused
    }
    lassign $new_driver($net) - cell pin
    lappend choices [list cell $cell $pin]
    dict set cone_nets $net $choices
    if {![dict exists $cone_cells $cell]} {
        dict set cone_cells $cell 1
        foreach {input input_net} $new_pins($cell) {
            if {![is_output $new_type($cell) $input]} {
                lappend stack $input_net
            }
        }
    }
}

# Functional matches
# ABC maps a changed module anew, so many nets of the new cones have no old
# net of the same structure although an old net computes the same function,
# or its complement. Candidates are the old nets with the same random values,
# and each is proved before the copy takes it. A complement costs an inverter.
array set old_by_value {}
foreach net [array names old_driver] {
    set source $old_driver($net)
    if {[lindex $source 0] ne "cell"} continue
    lassign $source - cell pin
    if {[cell_kind $old_type($cell)] ne "logic"} continue
    if {[lindex [array get cell_function $old_type($cell),$pin] 1] in {A (A) 0 1}} continue
    set value [value_of old $net]
    if {$value == 0 || $value == $mask} continue
    if {![info exists old_by_value($value)]} {
        set old_by_value($value) [list $net 0]
        set old_by_value([expr {~$value & $mask}]) [list $net 1]
    }
}
set candidates [dict create]
dict for {net choices} $cone_nets {
    if {[lindex $choices 0 0] ne "cell"} continue
    set value [value_of new $net]
    if {![info exists old_by_value($value)]} continue
    lassign $old_by_value($value) old_net inverted
    set unit [lindex [split [lindex $choices 0 1] /] 0]
    dict lappend candidates $unit [list $old_net $net $inverted]
}
set matched 0
set matched_inverted 0
dict for {unit pairs} $candidates {
    set proved [prove_pairs $pairs $folder nets_[regsub -all {[^A-Za-z0-9_]} $unit _]]
    puts "  $unit: [llength $pairs] nets with the values of an old net, [llength $proved] proved equal"
    foreach pair $proved {
        lassign $pair old_net net inverted
        lassign $old_driver($old_net) - cell pin
        set kind [expr {$inverted ? "old_inverted" : "old"}]
        dict set cone_nets $net [linsert [dict get $cone_nets $net] 0 [list $kind $cell $pin]]
        if {$inverted} {
            incr matched_inverted
        } else {
            incr matched
        }
    }
}

# Cells that the copy needs where every old driver still stands
set needed [dict create]
set seen [dict create]
set inverters 0
set stack $roots
while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lreplace $stack[set stack {}] end end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set choice [lindex [dict get $cone_nets $net] 0]
    if {[lindex $choice 0] eq "old_inverted"} {
        incr inverters
    }
    if {[lindex $choice 0] ne "cell"} continue
    set cell [lindex $choice 1]
    dict set needed $cell 1
    foreach {input input_net} $new_pins($cell) {
        if {![is_output $new_type($cell) $input]} {
            lappend stack $input_net
        }
    }
}

# Result
set channel [open $out_path w]
puts $channel "# Generated by flow/cone_diff.tcl from [file tail $old_path] and [file tail $new_path]; do not edit."
puts $channel "# Names are the netlists' own; flow/functional_eco.tcl escapes them for the database."
puts $channel "set cone_removed [list $removed]"
puts $channel "set cone_added {"
foreach cell $added {
    puts $channel "    [list [list $cell $new_type($cell) $new_pins($cell)]]"
}
puts $channel "}"
puts $channel "set cone_endpoints {"
foreach endpoint [lsort $changed] {
    puts $channel "    [list [list [layout_endpoint $endpoint] [dict get $new_endpoints $endpoint]]]"
}
puts $channel "}"
puts $channel "set cone_cells {"
foreach cell [dict keys $cone_cells] {
    puts $channel "    [list [list $cell $new_type($cell) $new_pins($cell)]]"
}
puts $channel "}"
puts $channel "set cone_nets {"
dict for {net choices} $cone_nets {
    if {[regexp {^leaf:(.*)/([^/]+)$} [lindex $choices 0] -> key pin]} {
        set choices [list "leaf:[layout_name $key]/$pin"]
    }
    puts $channel "    [list $net $choices]"
}
puts $channel "}"
close $channel

set registers_changed [lsort -unique [lmap endpoint $changed {
    if {[string match port:* $endpoint]} continue
    regsub {/[^/]+$} [layout_endpoint $endpoint] {}
}]]
puts "endpoints: [dict size $new_endpoints] in the new netlist, $by_structure with equal cones, [llength $changed] changed"
puts "other structure: $by_value with other values, $proved_equal proved equal, $unproven not proved"
puts "changed: [llength $changed], of which [expr {[llength $changed] - $by_value - $unproven}] are new"
puts "cells with a changed input: [llength $registers_changed], added [llength $added], removed [llength $removed], endpoints dropped $dropped"
puts "new cones: [dict size $cone_cells] cells and [dict size $cone_nets] nets; equal to an old net: $reused by structure, $matched by function, $matched_inverted inverted"
puts "cells to copy: [dict size $needed], and $inverters inverters"
puts "written to $out_path in [expr {[clock seconds] - $started}] s"
