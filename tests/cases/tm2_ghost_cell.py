# Places a cell that has no layout, as a macro whose GDS was not merged would be
# expect: no layout for
missing = layout.create_cell("RM_IHPSG13_1P_512x32_c2_bm_bist_missing")
missing.ghost_cell = True
top.insert(pya.DCellInstArray(missing.cell_index(), pya.DTrans(0.0, 0.0)))
