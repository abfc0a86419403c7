# Two TopMetal2 strips 6 um wide, 3 um apart, side by side for 40 um only
# expect: pass
strips = layout.create_cell("tm2_strips")
drawing = layout.layer(134, 0)
strips.shapes(drawing).insert(pya.DBox(0, 0, 6, 100))
strips.shapes(drawing).insert(pya.DBox(9, 60, 15, 160))
top.insert(pya.DCellInstArray(strips.cell_index(), pya.DTrans(20.0, 20.0)))
