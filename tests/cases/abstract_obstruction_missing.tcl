# Leaves the Metal3 obstruction out of the revised abstract
# expect: obstructions on Metal1 to Metal5 over the block
set text [read_text $revised]
regsub {\n *LAYER Metal3 ;\n *RECT [^;]*;(\n *LAYER Metal4 ;)} $text {\1} text
set revised [write_copy $text revised.lef]
