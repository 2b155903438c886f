"""Renders the boxes written by layout_boxes.tcl into a PNG with KLayout."""
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

# COLOURS BY KIND
colours = {
    "die": 0x404040, "macro": 0x3070c0, "placement_blockage": 0xc03030,
    "routing_blockage": 0xc03030, "pin": 0xf0f000, "cell": 0x909090,
}
unit_colours = [0x40a040, 0xd08020, 0xa040a0, 0x20a0a0, 0xa0a020, 0xe06060, 0x6060e0, 0x80c080]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
order = []

with open(boxes_file) as handle:
    for line in handle:
        kind, x0, y0, x1, y1 = line.split()
        if kind not in layers:
            layers[kind] = layout.layer(len(layers) + 1, 0, kind)
            order.append(kind)
        box = db.DBox(float(x0), float(y0), float(x1), float(y1))
        top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout_from = None
index = view.show_layout(layout, False)
view.max_hier()

unit_count = 0
for kind in order:
    props = lay.LayerPropertiesNode()
    props.source = f"{layers[kind] and layout.get_info(layers[kind]).layer}/0@{index + 1}"
    if kind.startswith("cell_"):
        colour = unit_colours[unit_count % len(unit_colours)]
        unit_count += 1
    else:
        colour = colours.get(kind, 0x909090)
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 1 if kind in ("die",) else 0
    if kind == "die":
        props.dither_pattern = 1
        props.fill_color = 0xffffff
    if kind.endswith("blockage"):
        props.dither_pattern = 5
    props.name = kind
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
die = layout.top_cell().dbbox()
height = max(200, int(width * die.height() / max(die.width(), 1e-3)))
view.save_image(png_file, width, height)
print(f"{png_file}: {width} x {height}, kinds {' '.join(order)}")
