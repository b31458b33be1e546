import os

import pya

environment = os.environ
view = pya.LayoutView()
view.load_layout(environment["PICTURE_GDS"], False)
view.load_layer_props(os.path.join(environment["PLATFORM_DIR"], "KLayout", "asap7.lyp"))

# Metal from M3 to M7 only: the rails and cells below are solid at this scale, and the M8 and M9
# mesh would cover everything.
shown = {(30, 0), (40, 0), (50, 0), (60, 0), (70, 0), (235, 0)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    view.set_layer_properties(layer, properties)
    layer.next()

view.max_hier()
view.zoom_fit()
width = int(environment["PICTURE_WIDTH"])
view.save_image(environment["PICTURE_FILE"], width, int(width * 2 / 3))
