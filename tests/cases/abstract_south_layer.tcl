# Puts apb_psel of the revised abstract on Metal3, with the same shape
# expect: west and south pins unchanged
set text [read_text $revised]
set block [pin_text $text apb_psel]
set revised [write_copy [replace_pin $text apb_psel [string map {"LAYER Metal2 ;" "LAYER Metal3 ;"} $block]] revised.lef]
