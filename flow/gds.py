import os
import sys

import pya

environment = os.environ
platform = environment["PLATFORM_DIR"]

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [environment["TECH_LEF"]] + environment["CELL_LEFS"].split() + environment["MACRO_LEFS"].split()

# Cells come in empty from the DEF and take their layout from the kit's GDS. The SRAMs have no
# GDS in the kit and stay black boxes.
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(environment["GDS_DEF"], options)
for vt in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# The kit's libraries bring every cell; those the design doesn't use are dropped.
top = layout.cell(environment["DESIGN_NAME"])
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

empty = sorted(cell.name for cell in layout.each_cell()
               if cell.is_empty() and not cell.name.startswith("fakeram") and cell.parent_cells() > 0)
if empty:
    print(f"GDS cells without a layout: {', '.join(empty[:10])}")
    sys.exit(1)

print(f"GDS top {top.name}, {layout.cells()} cells")
layout.write(environment["GDS_FILE"])
