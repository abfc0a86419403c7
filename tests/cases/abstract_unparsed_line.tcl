# Gives in_q[0] of the revised abstract a shape with three coordinates
# expect: unparsed line
set text [read_text $revised]
set block [pin_text $text {in_q[0]}]
regsub {RECT +(\S+) (\S+) (\S+) (\S+) ;} $block {RECT  \1 \2 \3 ;} block
set revised [write_copy [replace_pin $text {in_q[0]} $block] revised.lef]
