# Moves a third of the FFT engine's cells to the south edge, into the slot band
# expect: units in their bands
set block [ord::get_db_block]
set core [$block getCoreArea]
set count 0
foreach inst [$block getInsts] {
    if {[string match u_fft/* [$inst getName]] && ![[$inst getMaster] isBlock]} {
        incr count
        if {$count % 3 == 0} {
            $inst setLocation [lindex [$inst getLocation] 0] [expr {[$core yMin] + 20000}]
        }
    }
}
