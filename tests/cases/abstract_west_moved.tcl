# Moves in_i[5] of the revised abstract up by 0.48 um
# expect: west and south pins unchanged
set text [read_text $revised]
set block [pin_text $text {in_i[5]}]
regexp {RECT +(\S+) (\S+) (\S+) (\S+) ;} $block line x0 y0 x1 y1
set moved [format "RECT  %s %.3f %s %.3f ;" $x0 [expr {$y0 + 0.48}] $x1 [expr {$y1 + 0.48}]]
set revised [write_copy [replace_pin $text {in_i[5]} [string map [list $line $moved] $block]] revised.lef]
