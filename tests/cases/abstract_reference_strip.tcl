# Moves scan_out[7] of both abstracts 100 um east of the revised edge, so that
# revision A has a south pin in the strip
# expect: reference west and south pins clear of the strip
regexp {SIZE (\S+) BY} [read_text $revised] -> width
foreach side {reference revised} {
    set text [read_text [set $side]]
    set block [pin_text $text {scan_out[7]}]
    regexp {RECT +(\S+) (\S+) (\S+) (\S+) ;} $block line x0 y0 x1 y1
    set x [expr {$width + 100}]
    set moved [format "RECT  %.3f %s %.3f %s ;" $x $y0 [expr {$x + $x1 - $x0}] $y1]
    set $side [write_copy [replace_pin $text {scan_out[7]} [string map [list $line $moved] $block]] $side.lef]
}
