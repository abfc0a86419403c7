# Adds a TopMetal2 stripe to VDD of the revised abstract
# expect: nothing on TopMetal2
set text [read_text $revised]
regexp {SIZE (\S+) BY} $text -> width
set block [pin_text $text VDD]
set stripe "      LAYER TopMetal2 ;\n        RECT  0 100 $width 105 ;\n    END\n  END VDD"
set revised [write_copy [replace_pin $text VDD [string map [list "    END\n  END VDD" $stripe] $block]] revised.lef]
