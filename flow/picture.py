import os
import re

import pya

environment = os.environ
layout = pya.Layout()
layout.read(environment["PICTURE_GDS"])
top = layout.top_cell()

# OUTLINES
# Cells and SRAMs are drawn as outlines on layers of the picture's own, each group's logic in a
# colour of its own, so that the band, the channels and the logic read at 900 px.
group_layers = [layout.layer(1000 + group, 0) for group in range(4)]
shared_layer = layout.layer(1004, 0)
sram_layer = layout.layer(1005, 0)
label_layer = layout.layer(1006, 0)
die_layer = layout.layer(1007, 0)

# The SRAMs are black boxes in the GDS, so their outlines come from the LEF's size.
macro_sizes = {}
for path in environment["MACRO_LEFS"].split():
    with open(path) as lef:
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.S | re.M):
            macro_sizes[name] = pya.DBox(0, 0, float(width), float(height))

# An ECO's cells, named by PICTURE_HIGHLIGHT, are drawn over the rest in a colour of their own.
highlight = re.compile(environment.get("PICTURE_HIGHLIGHT", "(?!)"))
zoom = re.compile(environment.get("PICTURE_ZOOM", "(?!)"))
highlight_layer = layout.layer(1008, 0)
zoom_box = pya.Box()

srams = []
black_boxes = []
for instance in top.each_inst():
    master = instance.cell.name
    if master in macro_sizes:
        box = (instance.dcplx_trans * macro_sizes[master]).to_itype(layout.dbu)
        srams.append(box)
        top.shapes(sram_layer).insert(box)
        black_boxes.append(instance)
        continue
    if master.startswith(("VIA", "FILLER", "DECAP", "TAPCELL")):
        continue
    name = str(instance.property(1))
    group = re.match(r"u_group([0-3])\.", name)
    layer = group_layers[int(group.group(1))] if group else shared_layer
    top.shapes(layer).insert(instance.bbox())
    if highlight.search(name):
        top.shapes(highlight_layer).insert(instance.bbox())
    if zoom.search(name):
        zoom_box += instance.bbox()
top.shapes(die_layer).insert(top.bbox())
for instance in black_boxes:
    instance.delete()

# The SRAMs stand in four clusters of two columns, lists below and pools above.
columns = sorted({box.left for box in srams})
rows = sorted({box.bottom for box in srams})
for box in srams:
    column = columns.index(box.left)
    kind = "pool" if rows.index(box.bottom) else "list"
    label = pya.Text(f"g{column // 2}\n{kind}{column % 2}", box.center().x, box.center().y)
    label.halign = pya.HAlign.HAlignCenter
    label.valign = pya.VAlign.VAlignCenter
    top.shapes(label_layer).insert(label)

view = pya.LayoutView()
view.show_layout(layout, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "1")
view.set_config("default-text-size", "4")
view.clear_layers()

# LAYERS
# Of the wiring only M7 is shown, lightly, for the long nets across the block.
styles = [
    (group_layers[0], 0xe07a7a, 0),
    (group_layers[1], 0x6f9fe0, 0),
    (group_layers[2], 0x6cbf6c, 0),
    (group_layers[3], 0xe0b050, 0),
    (shared_layer, 0xc8c8c8, 0),
    (layout.layer(70, 0), 0xd8cce8, 0),
    (sram_layer, 0x44557a, 0),
    (die_layer, 0x000000, 1),
    (label_layer, 0xffffff, 0),
    (highlight_layer, 0xd01010, 0),
]
for layer, colour, dither in styles:
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
if not zoom_box.empty():
    margin = int(10.0 / layout.dbu)
    view.zoom_box(zoom_box.enlarged(margin, margin).to_dtype(layout.dbu))
width = int(environment["PICTURE_WIDTH"])
view.save_image(environment["PICTURE_FILE"], width, int(width * 2 / 3))
