# Layout picture from the geometry that flow/layout_dump.tcl writes
# klayout -zz -r scripts/layout_image.py -rd dump=FILE -rd png=FILE [-rd mode=unit]
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
colors = {}


def layer(name, color, dither=0, frame=None):
    index = layout.layer(pya.LayerInfo(len(colors) + 1, 0, name))
    colors[index] = (color, dither, frame if frame is not None else color)
    return index


# Density in four shades, macros, halos, pins, outline
shades = [layer("density%d" % level, color, 0) for level, color in
          enumerate([0xe8e8e8, 0xbdbdbd, 0x8c8c8c, 0x505050])]
unit_colors = [
    ("slot0", 0xe41a1c), ("slot1", 0xff7f00), ("slot2", 0xc8a000),
    ("fft", 0x377eb8), ("capture", 0x00bcd4), ("tracker", 0x4daf4a),
    ("allocator", 0x984ea3), ("sample_in", 0xf781bf), ("sample_out", 0xa65628),
    ("regs", 0x606060), ("bridge", 0x202020)]
units = {name: layer(name, color, 0) for name, color in unit_colors}
by_unit = globals().get("mode", "density") == "unit"
macro_layer = layer("macro", 0x9fb7e8, 0, 0x1f3f9f)
halo_layer = layer("halo", 0xffd0d0, 9, 0xd04040)
pin_layer = layer("pin", 0x00a000, 0)
outline_layer = layer("outline", 0xffffff, 1, 0x000000)
text_layer = layer("text", 0x000000, 0)


def box(values):
    x0, y0, x1, y1 = [float(v) for v in values]
    return pya.DBox(x0, y0, x1, y1)


for line in open(dump):
    words = line.split()
    kind = words[0]
    if kind in ("die", "core"):
        top.shapes(outline_layer).insert(pya.DPath([pya.DPoint(*p) for p in [
            (float(words[1]), float(words[2])), (float(words[3]), float(words[2])),
            (float(words[3]), float(words[4])), (float(words[1]), float(words[4])),
            (float(words[1]), float(words[2]))]], 1.0))
    elif kind == "macro":
        shape = box(words[2:6])
        top.shapes(macro_layer).insert(shape)
        top.shapes(text_layer).insert(pya.DText(words[1], shape.center().x, shape.center().y))
    elif kind == "halo":
        top.shapes(halo_layer).insert(box(words[1:5]))
    elif kind == "unit":
        if by_unit:
            top.shapes(units[words[1]]).insert(box(words[2:6]))
    elif kind == "density":
        if by_unit:
            continue
        value = float(words[5])
        level = min(3, int(value / 0.25))
        top.shapes(shades[level]).insert(box(words[1:5]))
    elif kind == "pin":
        shape = box(words[3:7]).enlarged(4.0)
        top.shapes(pin_layer).insert(shape)

# Legend of the units above the die
if by_unit:
    bounds = top.dbbox()
    step = bounds.width() / len(unit_colors)
    for index, (name, color) in enumerate(unit_colors):
        x = bounds.left + index * step
        key = pya.DBox(x, bounds.top + 20, x + 40, bounds.top + 60)
        top.shapes(units[name]).insert(key)
        label = pya.DText(name, x + 50, bounds.top + 40)
        label.size = 26.0
        top.shapes(text_layer).insert(label)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "1")
view.set_config("apply-text-trans", "true")
for index, (color, dither, frame) in colors.items():
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.source_cellview = 0
    properties.fill_color = color
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
width = int(globals().get("width", 1400))
height = int(globals().get("height", 600))
view.save_image(png, width, height)
