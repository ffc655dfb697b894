import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "die": 0x808080,
    "macro": 0x9a9a9a,
    "logic": 0x3060c0,
    "flop": 0x20a0a0,
    "group0": 0xe04040,
    "group1": 0xf0a020,
    "group2": 0x40b040,
    "pin": 0x000000,
    "spare": 0xd000d0,
}
# A spare site is one row high, so each spare is drawn as a 3 um square
# about its centre to show at the picture's scale.
SPARE_MARK = 1.5

boxes_file, png_file = sys.argv[1], sys.argv[2]
longest = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

# LAYOUT
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
for number, category in enumerate(COLOURS):
    layers[category] = layout.layer(number + 1, 0, category)

with open(boxes_file) as boxes:
    for line in boxes:
        category, *corners = line.split()
        shape = db.DBox(*map(float, corners))
        if category == "die":
            top.shapes(layers[category]).insert(db.DPath([shape.p1, db.DPoint(shape.right, shape.bottom), shape.p2,
                                                          db.DPoint(shape.left, shape.top), shape.p1], 0.3))
        elif category == "spare":
            top.shapes(layers[category]).insert(db.DBox(shape.center(), shape.center()).enlarged(SPARE_MARK, SPARE_MARK))
        else:
            top.shapes(layers[category]).insert(shape)

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("picture").cell_index(), index)
view.clear_layers()
for category, colour in COLOURS.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(COLOURS).index(category) + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
bbox = layout.top_cell().dbbox()
scale = longest / max(bbox.width(), bbox.height())
view.save_image(png_file, round(bbox.width() * scale), round(bbox.height() * scale))
