import sys

import klayout.db as db
import klayout.lay as lay

boxes, picture = sys.argv[1], sys.argv[2]

# kind, fill colour, frame colour, dither pattern
styles = [
    ("die", 0xffffff, 0x404040, 1),
    ("logic", 0x7fa7d0, 0x7fa7d0, 0),
    ("flop", 0xd9822b, 0xd9822b, 0),
    ("macro", 0x9e9e9e, 0x303030, 0),
    ("pin", 0xc0392b, 0xc0392b, 0),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ivrea_srl")
layers = {kind: layout.layer(number, 0) for number, (kind, *_) in enumerate(styles, 1)}
with open(boxes) as dump:
    for line in dump:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(db.Box(*map(int, corners)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for number, (kind, fill, frame, dither) in enumerate(styles, 1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(picture, 1200, 790)
