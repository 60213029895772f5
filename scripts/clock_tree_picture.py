import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

boxes, picture = sys.argv[1], sys.argv[2]
width_px = 1600

# group colours, repeated over the clock gates in order of position
group_colours = [0xe6194b, 0x3cb44b, 0x4363d8, 0xf58231, 0x911eb4, 0x42d4f4,
                 0xf032e6, 0xbfef45, 0x469990, 0x9a6324, 0x800000, 0x808000]
ungated_colour = 0xb0b8c8
root_colour = 0xd00000

die = None
macros, ports, srams, gates = [], [], [], {}
buffers = defaultdict(list)
sinks = defaultdict(list)
with open(boxes) as dump:
    dbu = float(dump.readline().split()[1])
    for line in dump:
        kind, label, *corners = line.split()
        box = db.Box(*map(int, corners))
        if kind == "die":
            die = box
        elif kind == "macro":
            macros.append(box)
        elif kind == "port":
            ports.append(box)
        elif kind == "buffer":
            buffers[int(label)].append(box)
        elif kind == "gate":
            gates[label] = box
        elif kind == "sink":
            sinks[label].append(box)
        elif kind == "sram":
            srams.append(box)
if die is None or not buffers or not sinks:
    raise SystemExit("clock_tree_picture: no die, tree or sinks in " + boxes)

layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("clock_tree")
styles = []


def layer(fill, frame, dither=0, width=1):
    number = len(styles) + 1
    styles.append((number, fill, frame, dither, width))
    return layout.layer(number, 0)


def marker(box, half_um):
    half = int(half_um * dbu)
    centre = box.center()
    return db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)


def line(start, end, width_um):
    return db.Path([start, end], int(width_um * dbu))


def text(string, x_um, y_um):
    label = db.Text(string, db.Trans(int(x_um * dbu), int(y_um * dbu)))
    label.valign = db.Text.VAlignCenter
    return label


die_layer = layer(0xffffff, 0x404040, 1)
macro_layer = layer(0xc8c8c8, 0x707070)
top.shapes(die_layer).insert(die)
for box in macros:
    top.shapes(macro_layer).insert(box)

# sinks and their gates
# each gate's sinks share a colour, with a line from the gate to their centroid
ungated_layer = layer(ungated_colour, ungated_colour)
for box in sinks.get("ungated", []):
    top.shapes(ungated_layer).insert(marker(box, 0.45))
group_layers = [layer(colour, colour) for colour in group_colours]
ordered = sorted(gates, key=lambda name: (gates[name].center().x // int(20 * dbu), gates[name].center().y))
for index, name in enumerate(ordered):
    shapes = top.shapes(group_layers[index % len(group_layers)])
    members = sinks.get(name, [])
    for box in members:
        shapes.insert(marker(box, 0.45))
    if members:
        x = sum(box.center().x for box in members) // len(members)
        y = sum(box.center().y for box in members) // len(members)
        centroid = db.Point(x, y)
        shapes.insert(line(gates[name].center(), centroid, 0.3))
        shapes.insert(marker(db.Box(centroid, centroid), 0.7))

# buffers by depth, dark at the root and light at the leaves
ramp = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]


def ramp_colour(share):
    position = share * (len(ramp) - 1)
    index = min(int(position), len(ramp) - 2)
    fraction = position - index
    low, high = ramp[index], ramp[index + 1]
    red, green, blue = (int(a + (b - a) * fraction) for a, b in zip(low, high))
    return (red << 16) | (green << 8) | blue


depth = max(buffers)
buffer_layers = {}
for level in sorted(buffers, reverse=True):
    share = (level - 1) / max(depth - 1, 1)
    buffer_layers[level] = layer(ramp_colour(share), ramp_colour(share))
    for box in buffers[level]:
        top.shapes(buffer_layers[level]).insert(marker(box, 0.3 + 1.2 * (1 - share) ** 2))

sram_layer = layer(0xffffff, 0x000000)
for box in srams:
    top.shapes(sram_layer).insert(marker(box, 1.0))

gate_layer = layer(0x000000, 0x000000)
for box in gates.values():
    top.shapes(gate_layer).insert(marker(box, 0.9))

# clock port and root buffer
root_layer = layer(root_colour, root_colour)
root = buffers[1][0]
for box in ports:
    top.shapes(root_layer).insert(marker(box, 1.5))
    top.shapes(root_layer).insert(line(box.center(), root.center(), 0.5))
top.shapes(root_layer).insert(marker(root, 2.0))

# legend beside the die
legend_layer = layer(0x000000, 0x000000)
x0 = die.right / dbu + 6
y = die.top / dbu - 4
entries = [(root_layer, "clock port and root buffer"), (gate_layer, f"clock gates ({len(gates)})"),
           (ungated_layer, f"ungated sinks ({len(sinks.get('ungated', []))})"),
           (group_layers[0], "sinks of one gate, line"), (None, "from the gate to their centroid"),
           (macro_layer, "macros"), (sram_layer, f"SRAM clock pins ({len(srams)})")]
for level in sorted(buffers):
    entries.append((buffer_layers[level], f"buffers at depth {level} ({len(buffers[level])})"))
for entry_layer, label in entries:
    if entry_layer is not None:
        top.shapes(entry_layer).insert(db.Box(int(x0 * dbu), int((y - 1.2) * dbu), int((x0 + 2.4) * dbu), int((y + 1.2) * dbu)))
    top.shapes(legend_layer).insert(text(label, x0 + 4, y))
    y -= 5.0

frame_layer = layer(0xffffff, 0x404040, 1)
top.shapes(frame_layer).insert(db.Box(int((x0 - 3) * dbu), int((y + 2) * dbu), int((x0 + 62) * dbu), die.top - int(dbu)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "3")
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
view.zoom_fit()
extent = top.bbox()
height_px = int(width_px * extent.height() / extent.width()) + 20
view.save_image(picture, width_px, height_px)
