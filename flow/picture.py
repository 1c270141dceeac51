import sys

import klayout.db as db
import klayout.lay as lay

shapes_file, picture_file = sys.argv[1], sys.argv[2]

# kind: fill colour, frame colour, dither pattern (0 solid, 1 hollow)
styles = {
    "die": (0xFFFFFF, 0x404040, 1),
    "row": (0xF2F2F2, 0xF2F2F2, 0),
    "corner": (0xFFE0E0, 0xC00000, 0),
    "pad": (0xB0B0B0, 0x606060, 0),
    "vdd": (0xE06060, 0xE06060, 0),
    "vss": (0x6080E0, 0x6080E0, 0),
    "cell": (0x70B070, 0x70B070, 0),
    "flop": (0x2060A0, 0x2060A0, 0),
    "spare": (0xE08000, 0xE08000, 0),
    "macro": (0xD0C080, 0x806020, 0),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(styles)}
with open(shapes_file) as source:
    for line in source:
        kind, *corners = line.split()
        if kind in layers:
            top.shapes(layers[kind]).insert(db.DBox(*map(float, corners)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for kind, (fill, frame, pattern) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(styles).index(kind)}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture_file, 1000, 1000)
