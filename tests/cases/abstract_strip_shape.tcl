# Extends the revised abstract's Metal4 obstruction 10 um into the strip
# expect: revised shapes clear of the strip
set text [read_text $revised]
regexp {SIZE (\S+) BY (\S+) ;} $text -> width height
regexp {LAYER Metal4 ;\s*RECT +(\S+) (\S+) (\S+) (\S+) ;} [string range $text [string first "  OBS" $text] end] block x0 y0 x1 y1
set wider [string map [list "$x1 $y1 ;" [format "%.3f %s ;" [expr {$x1 + 10}] $y1]] $block]
set revised [write_copy [string map [list $block $wider] $text] revised.lef]
