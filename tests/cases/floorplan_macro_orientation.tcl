# Turns wtab so that its pins face south
# expect: macro rows and orientations
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match wtab* [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
    }
}
