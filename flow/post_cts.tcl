# Timing after the clock tree
# Port budgets count from the tree's mean arrival, so the constraints are read
# again now that the tree exists, and only then repaired.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
estimate_parasitics -placement

# Clock nets over the fanout limit
# The tree builder can give a small gated tree a root buffer with 16 leaf
# buffers, over the library's fanout limit of 8 that binds clocks too. Such
# a net's loads are split, from west to east, into groups of at most 8, each
# behind a copy of the root buffer placed at the group's centre.
set fanout_limit 8
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set split 0
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] <= $fanout_limit} continue
    set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
    set master [[$driver getInst] getMaster]
    set loads [lsort -integer -command {apply {{a b} {
        expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
    }}} $loads]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set name "[$net getName]_split$group"
        set buffer [odb::dbInst_create $block $master "${name}_buffer"]
        set output [odb::dbNet_create $block $name]
        $output setSigType CLOCK
        odb::dbITerm_connect [$buffer findITerm A] $net
        odb::dbITerm_connect [$buffer findITerm X] $output
        set x 0
        set y 0
        foreach iterm $members {
            lassign [$iterm getAvgXY] found load_x load_y
            set x [expr {$x + $load_x}]
            set y [expr {$y + $load_y}]
            odb::dbITerm_disconnect $iterm
            odb::dbITerm_connect $iterm $output
        }
        $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
        $buffer setPlacementStatus PLACED
    }
    incr split
    utl::info FLW 940 "[$net getName]: [llength $loads] loads split behind $groups buffers"
}
utl::info FLW 941 "$split clock nets split to a fanout of $fanout_limit or less"
estimate_parasitics -placement

# Slew, capacitance and fanout, then setup and hold
repair_design_helper
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
