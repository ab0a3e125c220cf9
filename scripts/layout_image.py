#!/usr/bin/env python3
"""Layout picture"""
import sys

import klayout.db as db
import klayout.lay as lay

# Fill, frame and stipple of each kind of shape
STYLE = {
    "core": (0xf4f4f8, 0xa0a0b0, 0),
    "cell": (0x7090c0, 0x7090c0, 0),
    "macro": (0xd0d0d8, 0x303040, 0),
    "pins_edge": (0xe04040, 0xe04040, 0),
    "blockage_partial": (0xffc060, 0xe09020, 9),
    "blockage_soft": (0xffc060, 0xe09020, 5),
    "blockage_hard": (0xff6060, 0xc00000, 5),
    "pin": (0x00a000, 0x00a000, 0),
    "die": (0xffffff, 0x000000, 1),
}

# Read the shapes: layout_image.py SHAPES OUT.png
shapes_path, out_png = sys.argv[1:]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
layers = {kind: layout.layer(index + 1, 0, kind) for index, kind in enumerate(STYLE)}
counts = dict.fromkeys(STYLE, 0)
with open(shapes_path) as shapes:
    for line in shapes:
        kind, *fields = line.split()
        if kind == "obstruction":
            continue
        x1, y1, x2, y2 = (float(value) for value in fields[:4])
        box = db.DBox(x1, y1, x2, y2)
        if kind == "pin":
            box = box.enlarged(0.6, 0.6)
        if kind == "macro":
            edge = 0.8
            pins_west = fields[4] in ("R0", "MX")
            strip = db.DBox(x1, y1, x1 + edge, y2) if pins_west else db.DBox(x2 - edge, y1, x2, y2)
            top.shapes(layers["pins_edge"]).insert(strip)
        top.shapes(layers[kind]).insert(box)
        counts[kind] += 1
print("layout_image: " + ", ".join(f"{count} {kind}" for kind, count in counts.items() if count))
if not counts["die"] or not counts["macro"]:
    sys.exit("layout_image: no die or no SRAM in the shapes")

# Draw it about 800 pixels across
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.add_missing_layers()
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    kind = layout.get_info(properties.layer_index()).name
    fill, frame, stipple = STYLE[kind]
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = stipple
    view.set_layer_properties(node, properties)
    node.next()
view.max_hier()
view.zoom_fit()
view.save_image(out_png, 800, 800)
print(f"layout_image: wrote {out_png}")
