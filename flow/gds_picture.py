import sys

import klayout.db as db
import klayout.lay as lay

gds_file, layer_properties, picture_file = sys.argv[1], sys.argv[2], sys.argv[3]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, True)
view.load_layer_props(layer_properties)
view.max_hier()

# fill shapes would hide the cells and wires, so the datatypes that the fill steps draw on stay off
fill_datatypes = {22}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    if node.source_datatype in fill_datatypes:
        node.visible = False
    layers.next()

view.zoom_fit()
view.save_image(picture_file, 1200, 1200)
