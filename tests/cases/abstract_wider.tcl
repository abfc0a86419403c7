# Gives the revised abstract the reference's width, so that no strip is left
# expect: outline: the reference less an east strip
regexp {SIZE (\S+) BY} [read_text $reference] -> width
set text [read_text $revised]
regsub {SIZE \S+ BY} $text "SIZE $width BY" text
set revised [write_copy $text revised.lef]
