# Generates the PNG of a metal-only change's region: the cells there, the
# spares that the change uses and the wires that it routed.
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "macro": 0xb0b0b0,
    "logic": 0xc8d4e8,
    "flop": 0x9ccccc,
    "spare": 0xe8b0e8,
    "used": 0xd00000,
    "wire_M2": 0x3060c0,
    "wire_M3": 0x30a030,
    "wire_M4": 0xe08020,
}
MARGIN = 3.0

boxes_file, png_file = sys.argv[1], sys.argv[2]
longest = int(sys.argv[3]) if len(sys.argv) > 3 else 700

# LAYOUT
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("region")
layers = {category: layout.layer(number + 1, 0, category) for number, category in enumerate(COLOURS)}
region = None
with open(boxes_file) as boxes:
    for line in boxes:
        category, *corners = line.split()
        shape = db.DBox(*map(float, corners))
        if category == "region":
            region = shape.enlarged(MARGIN, MARGIN)
        else:
            top.shapes(layers[category]).insert(shape)
if region is None:
    sys.exit(f"{boxes_file}: no region")

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("region").cell_index(), index)
view.clear_layers()
for number, (category, colour) in enumerate(COLOURS.items()):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(region)
scale = longest / max(region.width(), region.height())
view.save_image(png_file, round(region.width() * scale), round(region.height() * scale))
print(f"{png_file}: region of {region.width():.1f} x {region.height():.1f} um")
