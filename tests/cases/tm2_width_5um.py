# Two TopMetal2 strips exactly 5 um wide and 100 um long, 3 um apart
# expect: pass
strips = layout.create_cell("tm2_strips")
drawing = layout.layer(134, 0)
strips.shapes(drawing).insert(pya.DBox(0, 0, 5, 100))
strips.shapes(drawing).insert(pya.DBox(8, 0, 13, 100))
top.insert(pya.DCellInstArray(strips.cell_index(), pya.DTrans(20.0, 20.0)))
