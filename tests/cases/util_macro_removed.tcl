# Takes the fft3 bank out of revision A's floorplan
# expect: revision a starts at
set block [dict get $blocks a start]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match fft3* [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}
