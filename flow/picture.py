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

# Spare cells, named by PICTURE_ISLANDS with the island in the first group, are framed by island.
islands = re.compile(environment.get("PICTURE_ISLANDS", "(?!)"))
spare_layer = layout.layer(1009, 0)
island_layer = layout.layer(1010, 0)
island_boxes = {}

# Cells named by PICTURE_MARK get a frame and their name, for a zoomed picture.
mark = re.compile(environment.get("PICTURE_MARK", "(?!)"))
mark_layer = layout.layer(1011, 0)
marked = []
name_layer = layout.layer(1012, 0)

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
    island = islands.match(name)
    if island:
        top.shapes(spare_layer).insert(instance.bbox())
        island_boxes.setdefault(island.group(1), pya.Box())
        island_boxes[island.group(1)] += instance.bbox()
    if mark.search(name):
        marked.append((name, instance.bbox()))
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

# ISLANDS
island_margin = int(1.5 / layout.dbu)
for island, box in island_boxes.items():
    frame = box.enlarged(island_margin, island_margin)
    top.shapes(island_layer).insert(frame)
    label = pya.Text(island, frame.right, frame.top)
    label.valign = pya.VAlign.VAlignBottom
    label.size = int(2.5 / layout.dbu)
    top.shapes(name_layer).insert(label)

# MARKED CELLS
# From west to east, each name goes to the first side of its cell (above, below, left, right) that
# keeps clear of the frames and the names already placed, and a zoom takes it in. A character is
# taken as 0.85 of the text size wide.
mark_margin = int(0.3 / layout.dbu)
text_size = int(1.0 / layout.dbu)
marked.sort(key=lambda item: item[1].left)
frames = [box.enlarged(mark_margin, mark_margin) for name, box in marked]
placed = []
for (name, box), frame in zip(marked, frames):
    top.shapes(mark_layer).insert(frame)
    text = name.split("$")[0].split(".")[-1]
    width = int(len(text) * 0.85 * text_size)
    height = int(1.2 * text_size)
    x, y = frame.center().x, frame.center().y
    sides = [
        pya.Box(x - width // 2, frame.top + mark_margin, x + width // 2, frame.top + mark_margin + height),
        pya.Box(x - width // 2, frame.bottom - mark_margin - height, x + width // 2, frame.bottom - mark_margin),
        pya.Box(frame.left - mark_margin - width, y - height // 2, frame.left - mark_margin, y + height // 2),
        pya.Box(frame.right + mark_margin, y - height // 2, frame.right + mark_margin + width, y + height // 2),
    ]
    side = next((side for side in sides if not any(side.overlaps(other) for other in frames + placed)), sides[0])
    placed.append(side)
    if zoom.search(name):
        zoom_box += side
    label = pya.Text(text, side.left, side.bottom)
    label.halign = pya.HAlign.HAlignLeft
    label.valign = pya.VAlign.VAlignBottom
    label.size = text_size
    top.shapes(name_layer).insert(label)

# CHANGED NETS
# The wiring of the nets listed in PICTURE_NETS is copied onto a layer of its own.
net_layer = layout.layer(1013, 0)
net_names = set()
if "PICTURE_NETS" in environment:
    with open(environment["PICTURE_NETS"]) as nets:
        net_names = set(nets.read().split())
signal_metals = (19, 20, 30, 40, 50, 60, 70)  # GDS layers of M1 to M7
for metal in signal_metals:
    for shape in top.shapes(layout.layer(metal, 0)).each():
        if shape.property(1) in net_names:
            top.shapes(net_layer).insert(shape)

view = pya.LayoutView()
view.show_layout(layout, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "1")
view.set_config("default-text-size", "4")
view.clear_layers()

# LAYERS
# Of the wiring only M7 is shown, lightly, for the long nets across the block. Under changed nets
# the rest of the layout is faded towards white.
def faded(colour):
    if not net_names:
        return colour
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    red, green, blue = [channel + (255 - channel) * 3 // 4 for channel in channels]
    return (red << 16) | (green << 8) | blue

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
]
styles = [(layer, faded(colour), dither) for layer, colour, dither in styles]
styles += [
    (net_layer, 0xd01010, 0),
    (highlight_layer, 0xd01010, 0),
    (spare_layer, 0x000000, 0),
    (island_layer, 0x000000, 1),
    (mark_layer, 0x000000, 1),
    (name_layer, 0x000000, 1),
]
for layer, colour, dither in styles:
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    if layer in (net_layer, island_layer, mark_layer):
        properties.width = 2
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
width = int(environment["PICTURE_WIDTH"])
height = int(width * 2 / 3)

# ZOOM
# The zoomed view is widened to the picture's shape and moved inside the die, so that no blank
# strip shows beyond the die's edge.
if not zoom_box.empty():
    margin = int(float(environment.get("PICTURE_ZOOM_MARGIN", "10")) / layout.dbu)
    wanted = zoom_box.enlarged(margin, margin)
    view_width = max(wanted.width(), wanted.height() * width // height)
    view_height = view_width * height // width
    view_box = pya.Box(wanted.center(), wanted.center()).enlarged(view_width // 2, view_height // 2)
    die = top.bbox()
    view_box.move(max(die.left - view_box.left, 0) + min(die.right - view_box.right, 0),
                  max(die.bottom - view_box.bottom, 0) + min(die.top - view_box.top, 0))
    view.zoom_box(view_box.to_dtype(layout.dbu))
view.save_image(environment["PICTURE_FILE"], width, height)
