# Two TopMetal2 strips 6 um wide, 100 um long and 3 um apart, drawn inside the
# largest cell that the top cell places, so that only a flat view sees them
# expect: violations
children = [layout.cell(index) for index in top.each_child_cell()]
macro = max(children, key=lambda cell: cell.bbox().area())
drawing = layout.layer(134, 0)
macro.shapes(drawing).insert(pya.DBox(0, 0, 100, 6))
macro.shapes(drawing).insert(pya.DBox(0, 9, 100, 15))
print("strips drawn in %s" % macro.name)
