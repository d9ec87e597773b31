import os

import klayout.lay as lay

view = lay.LayoutView()
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")
view.load_layout(os.environ["GDS"], True)
view.max_hier()

# the chosen GDS layers only, which leaves out the power mesh above them
shown = {int(layer) for layer in os.environ["LAYERS"].split()}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_layer in shown
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
width = int(os.environ["PIXELS"])
box = view.cellview(0).cell.dbbox()
view.save_image(os.environ["PNG"], width, int(width * box.height() / box.width()))
