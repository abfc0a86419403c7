# Moves scan_out[7] of the revised abstract to the north edge, at the same x
# expect: north edge clear
set text [read_text $revised]
regexp {SIZE (\S+) BY (\S+) ;} $text -> width height
set block [pin_text $text {scan_out[7]}]
regexp {RECT +(\S+) (\S+) (\S+) (\S+) ;} $block line x0 y0 x1 y1
set moved [format "RECT  %s %.3f %s %s ;" $x0 [expr {$height - ($y1 - $y0)}] $x1 $height]
set revised [write_copy [replace_pin $text {scan_out[7]} [string map [list $line $moved] $block]] revised.lef]
