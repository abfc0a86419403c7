# Puts VSS of the revised abstract on Metal5
# expect: supply pins VDD and VSS on TopMetal1
set text [read_text $revised]
set block [pin_text $text VSS]
set revised [write_copy [replace_pin $text VSS [string map {"LAYER TopMetal1 ;" "LAYER Metal5 ;"} $block]] revised.lef]
