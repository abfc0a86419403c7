# Gives revision B's floorplan back the 245.28 um east strip
# expect: revision b starts at
set block [dict get $blocks b start]
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + 245280}] [$core yMax]]
