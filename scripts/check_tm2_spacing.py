# TopMetal2 spacing of wide lines (the kit's TM2.bR) on the flattened top cell
# klayout -b -r scripts/check_tm2_spacing.py -rd gds=FILE [-rd top=CELL]
# CHECK_CASE may name a script that adds shapes to the layout first.
import json
import os
import sys
import xml.etree.ElementTree as ElementTree

import pya

what = "TopMetal2 wide-line spacing TM2.bR"


def finish(verdict):
    print(verdict)
    sys.exit(0 if verdict.startswith("PASS") else 1)


def kit_layer(properties, name):
    for entry in properties.iter("properties"):
        if entry.findtext("name") == name:
            layer, datatype = entry.findtext("source").split("@")[0].split("/")
            return int(layer), int(datatype)
    raise RuntimeError("the kit's layer list has no %s" % name)


def shapes(layout, cell, source):
    index = layout.find_layer(*source)
    if index is None:
        return pya.Region()
    return pya.Region(cell.begin_shapes_rec(index))


try:
    # Kit rule and layers
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")
    rules = json.load(open(os.path.join(kit, "drc", "rule_decks", "sg13g2_tech_default.json")))["drc_rules"]
    space = rules["TM2_bR"]
    width = rules["TM2_bR_w"]
    run_length = rules["TM2_bR_cr"]
    properties = ElementTree.parse(os.path.join(kit, "sg13g2.lyp"))
    topmetal2 = kit_layer(properties, "TopMetal2.drawing")
    inductor = kit_layer(properties, "IND.drawing")
    print("rule TM2.bR: %.2f um space where a line is wider than %.2f um and runs beside another for over %.2f um"
          % (space, width, run_length))

    # Layout
    path = globals().get("gds", "")
    if not path or not os.path.isfile(path):
        finish("FAIL %s: cannot read the layout '%s'" % (what, path))
    layout = pya.Layout()
    layout.read(path)
    top_name = globals().get("top", "")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            finish("FAIL %s: %s has no cell %s" % (what, path, top_name))
    elif len(layout.top_cells()) == 1:
        top = layout.top_cell()
    else:
        finish("FAIL %s: %s has top cells %s, name one with -rd top=CELL"
               % (what, path, " ".join(cell.name for cell in layout.top_cells())))

    case = os.environ.get("CHECK_CASE", "")
    if case:
        print("damaged by %s" % case)
        exec(open(case).read())

    # A macro or standard cell whose GDS was not merged is left as an empty or
    # ghost cell, and its TopMetal2 would go unseen. Deeper down, the kit's
    # SRAMs hold a few empty cells of their own, which are let through.
    called = [top.cell_index()] + list(top.called_cells())
    missing = set(layout.cell(index).name for index in called if layout.cell(index).is_ghost_cell())
    missing.update(layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).bbox().empty())
    if missing:
        finish("FAIL %s: no layout for %d placed cells, %s" % (what, len(missing), " ".join(sorted(missing)[:10])))
    if top.bbox().empty():
        finish("FAIL %s: top cell %s is empty" % (what, top.name))
    print("layout %s, top cell %s, %d cells below it, %.3f x %.3f um"
          % (path, top.name, len(called) - 1, top.dbbox().width(), top.dbbox().height()))

    # Wide lines and their neighbours
    # As in the kit's deck, the wide parts are what survives shrinking and
    # regrowing by half the width, outside inductor regions, and every
    # TopMetal2 shape is measured against them.
    dbu = layout.dbu
    lines = shapes(layout, top, topmetal2)
    inductors = shapes(layout, top, inductor)
    half = int(round(width / 2 / dbu))
    wide = (lines - inductors).sized(-half).sized(half)
    print("TopMetal2 %d/%d: %d shapes, %d wide parts" % (topmetal2[0], topmetal2[1], lines.count(), wide.count()))
    print("IND %d/%d: %d shapes" % (inductor[0], inductor[1], inductors.count()))
    # Shielding is off. With it on, as in the kit's deck, two wide lines hide
    # each other, since each wide part's edges lie on its own line's edges, and
    # two 6 um straps 3 um apart go unreported.
    violations = lines.separation_check(wide, int(round(space / dbu)), False, pya.Region.Euclidian, None,
                                        int(round((run_length + 0.001) / dbu)), None, False)
    for pair in list(violations.each())[:20]:
        box = pair.bbox()
        print("  %.3f um apart at (%.3f %.3f) to (%.3f %.3f) um"
              % (pair.distance() * dbu, box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
    print("TM2.bR violations: %d edge pairs" % violations.count())
    if violations.count():
        finish("FAIL %s: %d violations (edge pairs) on %d TopMetal2 shapes" % (what, violations.count(), lines.count()))
    finish("PASS %s, %d TopMetal2 shapes, 0 violations" % (what, lines.count()))
except SystemExit:
    raise
except Exception as error:
    finish("FAIL %s: %s" % (what, str(error).splitlines()[0] if str(error) else type(error).__name__))
