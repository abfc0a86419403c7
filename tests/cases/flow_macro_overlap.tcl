# Slides cap1 onto cap0
# expect: macros legal
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [lindex [split [$inst getName] ./] 0] $inst
    }
}
set cap0 [dict get $macros cap0]
set cap1 [dict get $macros cap1]
$cap1 setPlacementStatus PLACED
$cap1 setLocation [expr {[[$cap0 getBBox] xMin] + 100000}] [[$cap0 getBBox] yMin]
