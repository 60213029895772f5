import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

boxes, picture = sys.argv[1], sys.argv[2]
width_px = 1000

# units by size, then cells with no unit prefix
unit_colours = [0x4363d8, 0xf58231, 0x3cb44b, 0xe6194b, 0x911eb4, 0x42d4f4,
                0xf032e6, 0x9a6324, 0xbfef45, 0x469990, 0x800000, 0x808000]
no_unit_colour = 0xb4b4b4

die = None
macros = []
cells = defaultdict(list)
with open(boxes) as dump:
    dbu = float(dump.readline().split()[1])
    for line in dump:
        kind, label, *corners = line.split()
        box = db.Box(*map(int, corners))
        if kind == "die":
            die = box
        elif kind == "macro":
            macros.append((label, box))
        elif kind == "cell":
            cells[label].append(box)
if die is None or not cells:
    raise SystemExit("final_layout_picture: no die or cells in " + boxes)

layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("ivrea_srl")
styles = []


def layer(fill, frame, dither=0, width=1):
    number = len(styles) + 1
    styles.append((number, fill, frame, dither, width))
    return layout.layer(number, 0)


def um(value):
    return int(round(value * dbu))


def text(string, x, y, halign=db.Text.HAlignLeft):
    label = db.Text(string, db.Trans(x, y))
    label.halign = halign
    label.valign = db.Text.VAlignCenter
    return label


die_layer = layer(0xffffff, 0x404040, 1)
top.shapes(die_layer).insert(die)

units = sorted((unit for unit in cells if unit != "-"), key=lambda unit: -len(cells[unit]))
unit_layers = {}
for index, unit in enumerate(units):
    colour = unit_colours[index % len(unit_colours)]
    unit_layers[unit] = layer(colour, colour)
unit_layers["-"] = layer(no_unit_colour, no_unit_colour)
for unit, unit_layer in unit_layers.items():
    for box in cells.get(unit, []):
        top.shapes(unit_layer).insert(box)

# macros over the cells, named by their generate index
# Names go on two lines: the bitmap font does not rotate, and a tag RAM is
# narrower than "tag 0".
macro_layer = layer(0xf4f4f4, 0x202020, 0, 2)
# the frame colour paints the dot klayout draws at each text origin
label_layer = layer(0xffffff, 0xffffff)
for name, box in macros:
    top.shapes(macro_layer).insert(box)
    match = re.search(r"gen_(bank|tag)\w*\[(\d+)\]", name)
    label = f"{match.group(1)}\n{match.group(2)}" if match else name.split("/")[0]
    centre = box.center()
    top.shapes(label_layer).insert(text(label, centre.x, centre.y, db.Text.HAlignCenter))

# legend in columns below the die
entries = [(unit_layers[unit], f"{unit} ({len(cells[unit]):,})") for unit in units]
entries.append((unit_layers["-"], f"no unit prefix ({len(cells.get('-', [])):,})"))
entries.append((macro_layer, f"SRAM macros ({len(macros)})"))
entries.append((None, f"die {die.width() / dbu:.1f} x {die.height() / dbu:.1f} um"))
columns = 4
rows = -(-len(entries) // columns)
column_um = die.width() / dbu / columns
row_um = 6.0
top_um = die.bottom / dbu - 8
for index, (entry_layer, label) in enumerate(entries):
    x = die.left / dbu + 2 + (index // rows) * column_um
    y = top_um - (index % rows) * row_um
    if entry_layer is not None:
        top.shapes(entry_layer).insert(db.Box(um(x), um(y - 1.5), um(x + 3), um(y + 1.5)))
    top.shapes(label_layer).insert(text(label, um(x + 5), um(y)))
extent = db.Box(die.left - um(3), um(top_um - rows * row_um), die.right + um(3), die.top + um(3))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "true")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for number, fill, frame, dither, width in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
height_px = int(width_px * extent.height() / extent.width())
view.save_image_with_options(picture, width_px, height_px, 0, 1, 0, extent.to_dtype(layout.dbu), False)
