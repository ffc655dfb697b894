import sys

import klayout.db as db
import klayout.lay as lay

# Histograms of register clock arrival, one panel for each partition and
# corner, with the earlier build in grey behind the later one in blue.
# Arguments: the PNG, then groups of five: title, earlier label, earlier
# arrivals file, later label, later arrivals file (clock_arrivals_CORNER.txt
# as the clock report writes it). An earlier file of - draws the later build
# alone.
COLOURS = {"axis": 0x000000, "earlier": 0xb0b0b0, "later": 0x3060c0, "window": 0xd04040}
BIN = 2.0          # ps
WIDTH = 120.0      # ps shown in each panel
HEIGHT = 60.0      # drawing units for the tallest bar
GAP = 30.0

png_file = sys.argv[1]
groups = [sys.argv[index:index + 5] for index in range(2, len(sys.argv), 5)]


def arrivals(path):
    if path == "-":
        return []
    with open(path) as lines:
        return [float(line.split()[1]) for line in lines if line.strip()]


def counts(values, start):
    bins = [0] * int(WIDTH / BIN)
    for value in values:
        index = int((value - start) / BIN)
        if 0 <= index < len(bins):
            bins[index] += 1
    return bins


layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("histogram")
layers = {name: layout.layer(number + 1, 0, name) for number, name in enumerate(COLOURS)}


# Text is drawn as polygons, since the view draws labels at a fixed size in
# pixels.
GENERATOR = db.TextGenerator.default_generator()


def text(string, x, y, size=3.0):
    glyphs = GENERATOR.text(string, layout.dbu, size)
    top.shapes(layers["axis"]).insert(glyphs.moved(round(x / layout.dbu), round(y / layout.dbu)))


# PANELS
# Two panels a row, each over its own 120 ps from 20 ps before the earliest
# register of either build.
for number, (title, earlier_label, earlier_file, later_label, later_file) in enumerate(groups):
    left = (number % 2) * (WIDTH + GAP)
    bottom = -(number // 2) * (HEIGHT + GAP)
    earlier = arrivals(earlier_file)
    later = arrivals(later_file)
    start = 10.0 * int((min(earlier + later) - 10.0) / 10.0)
    tallest = max(counts(earlier, start) + counts(later, start))
    scale = HEIGHT / tallest

    for name, values in (("earlier", earlier), ("later", later)):
        for index, count in enumerate(counts(values, start)):
            if count:
                x = left + index * BIN
                top.shapes(layers[name]).insert(db.DBox(x + 0.2, bottom, x + BIN - 0.2, bottom + count * scale))

    # The 40 ps window about the later build's mean.
    mean = sum(later) / len(later)
    for edge in (mean - 20.0, mean + 20.0):
        x = left + edge - start
        top.shapes(layers["window"]).insert(db.DBox(x - 0.15, bottom, x + 0.15, bottom + HEIGHT))

    top.shapes(layers["axis"]).insert(db.DBox(left, bottom - 0.3, left + WIDTH, bottom))
    for tick in range(0, int(WIDTH) + 1, 20):
        top.shapes(layers["axis"]).insert(db.DBox(left + tick - 0.15, bottom - 2.0, left + tick + 0.15, bottom))
        text(f"{start + tick:.0f}", left + tick - 3.0, bottom - 7.0)
    text(f"{title}, register clock arrival (ps)", left, bottom + HEIGHT + 9.0, 3.5)
    if earlier:
        earlier_mean = sum(earlier) / len(earlier)
        text(f"{earlier_label}: {min(earlier):.1f} to {max(earlier):.1f}, mean {earlier_mean:.1f}",
             left, bottom + HEIGHT + 4.5, 2.8)
    text(f"{later_label}: {min(later):.1f} to {max(later):.1f}, mean {mean:.1f} (red: mean +/- 20 ps)",
         left, bottom + HEIGHT + 0.5, 2.8)

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("histogram").cell_index(), index)
view.clear_layers()
for name, colour in COLOURS.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(COLOURS).index(name) + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
box = layout.top_cell().dbbox().enlarged(5.0, 5.0)
view.zoom_box(box)
scale = 1000 / box.width()
view.save_image(png_file, 1000, round(box.height() * scale))
print(f"clock_histogram.py wrote {png_file}")
