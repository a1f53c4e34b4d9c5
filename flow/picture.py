"""Skyros-MCG floorplan picture: macros with their wrapper names, cell density, spare clusters, memory clock gates
and pins."""

import csv
import sys

import klayout.db as db
import klayout.lay as lay

data, picture = sys.argv[1], sys.argv[2]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("skyros_mcg")
layers = {
    name: layout.layer(db.LayerInfo(number, 0, name))
    for number, name in enumerate(["die", "sparse", "medium", "dense", "macro", "spare", "gate", "pin", "text"], start=1)
}


def box(values):
    x0, y0, x1, y1 = (float(value) for value in values)
    return db.DBox(x0, y0, x1, y1)


# Read the boxes and shade the cell bins by the share of their area that cells cover
pins = []
macros = []
spares = []
gates = []
die = None
with open(data) as handle:
    for row in csv.reader(handle):
        kind = row[0]
        if kind == "die":
            die = box(row[2:6])
            top.shapes(layers["die"]).insert(die)
        elif kind == "cells":
            share = float(row[1])
            level = "dense" if share > 0.55 else "medium" if share > 0.3 else "sparse"
            top.shapes(layers[level]).insert(box(row[2:6]))
        elif kind == "macro":
            macros.append((row[1], box(row[2:6])))
        elif kind == "spare":
            spares.append(box(row[2:6]))
        elif kind == "gate":
            gates.append(box(row[2:6]))
        elif kind == "pin":
            pins.append((row[1], box(row[2:6])))

# Name each macro under its lower edge, on two rows, since neighbours across a channel stand close
for index, (name, shape) in enumerate(sorted(macros, key=lambda item: item[1].left)):
    label = db.DText(name.replace("u_", ""), db.DTrans(min(shape.center().x - 4.0, die.right - 11.0),
                                                      shape.bottom - 3.5 - 3.0 * (index % 2)))
    label.size = 2.2
    top.shapes(layers["text"]).insert(label)
for name, shape in macros:
    top.shapes(layers["macro"]).insert(shape)

# Draw the spare clusters larger than they are, so that they show at this scale
for shape in spares:
    top.shapes(layers["spare"]).insert(shape.enlarged(0.5, 0.5))
if spares:
    label = db.DText(f"{len(spares)} spare clusters (blue)", db.DTrans(die.left + 48.0, die.bottom + 2.0))
    label.size = 2.2
    top.shapes(layers["text"]).insert(label)

# Draw the memory clock gates larger than they are, beside their macros' clock pins
for shape in gates:
    top.shapes(layers["gate"]).insert(shape.enlarged(1.2, 1.2))
if gates:
    label = db.DText(f"{len(gates)} memory clock gates (orange)", db.DTrans(die.left + 112.0, die.bottom + 2.0))
    label.size = 2.2
    top.shapes(layers["text"]).insert(label)

# Draw the pins larger than they are, so that they show at this scale, and name each interface once
for name, shape in pins:
    top.shapes(layers["pin"]).insert(shape.enlarged(0.6, 0.6))
groups = [
    ("eg_*: north", lambda n: n.startswith("eg_")),
    ("bm_*: south", lambda n: n.startswith("bm_")),
    ("clk, rst_n", lambda n: n in ("clk", "rst_n")),
]
for title, test in groups:
    chosen = [shape for name, shape in pins if test(name)]
    if not chosen:
        continue
    x = sum(shape.center().x for shape in chosen) / len(chosen)
    y = chosen[0].center().y
    offset = -5.5 if y > die.center().y else 2.0
    label = db.DText(title, db.DTrans(x - 6.0, y + offset))
    label.size = 2.2
    top.shapes(layers["text"]).insert(label)
for title, x in (("APB, JTAG, scan_in", die.left + 2.0), ("scan_out", die.right - 20.0)):
    label = db.DText(title, db.DTrans(x, die.bottom + 2.0))
    label.size = 2.2
    top.shapes(layers["text"]).insert(label)

# Render with a light background, cells in greys and macros in one colour
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-text-size", "2.6")
view.set_config("text-lazy-rendering", "false")
view.show_layout(layout, False)
view.clear_layers()
colours = {"die": 0x000000, "sparse": 0xdddddd, "medium": 0xaaaaaa, "dense": 0x777777, "macro": 0x6aa84f,
           "spare": 0x1c6dd0, "gate": 0xff8c00, "pin": 0xcc0000, "text": 0x1f3f8f}
for name, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0"
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 1 if name == "die" else 0
    properties.width = 2 if name == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(die.enlarged(2.0, 2.0))
view.save_image(picture, 1200, 290)
print(f"Wrote {picture}")
