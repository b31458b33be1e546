import os

import pya

environment = os.environ
view = pya.LayoutView()
view.load_layout(environment["PICTURE_GDS"], False)
view.load_layer_props(os.path.join(environment["PLATFORM_DIR"], "KLayout", "asap7.lyp"))

# Metal from M3 to M7 only, each in a colour of its own: the rails and cells below are solid
# at this scale, and the M8 and M9 mesh would cover everything.
colours = {30: 0x3060ff, 40: 0xff4040, 50: 0x40c040, 60: 0xffa020, 70: 0xc060ff, 235: 0xffffff}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    colour = colours.get(properties.source_layer) if properties.source_datatype == 0 else None
    properties.visible = colour is not None
    if colour is not None:
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1
    view.set_layer_properties(layer, properties)
    layer.next()

view.max_hier()
view.zoom_fit()
width = int(environment["PICTURE_WIDTH"])
view.save_image(environment["PICTURE_FILE"], width, int(width * 2 / 3))
