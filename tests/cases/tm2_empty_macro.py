# Empties the cell of the largest macro, as a merge without its GDS leaves it
# expect: no layout for
children = [layout.cell(index) for index in top.each_child_cell()]
macro = max(children, key=lambda cell: cell.bbox().area())
macro.clear()
print("emptied %s" % macro.name)
