# Puts one flip-flop into the pin-edge halo under fft0
# expect: halos clear of cells
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match fft0* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
    }
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$box xMin] + 100000}] [expr {[$box yMin] - 15000}]
        break
    }
}
