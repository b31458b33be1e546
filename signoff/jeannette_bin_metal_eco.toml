include = [
  "signoff/jeannette_bin_compact.limits.toml",
  "signoff/jeannette_bin_compact.bumps.toml",
  "signoff/jeannette_bin.modes.toml",
  "signoff/jeannette_bin.common.toml",
]
design = "build/metal_eco/src/design.json"
related_clocks = [["clk", "axi_clk"]]  # axi_clk is clk gated every other cycle, so their edges coincide

[files]
synth = "build/metal_eco/synth/jeannette_bin.synth.v"
def = "build/metal_eco/layout/final.def"
gds = "build/metal_eco/layout/final.gds"

# FROZEN LAYOUT
# The ECO only rewires spare cells of the compact final layout, so every cell, fill and tap stays
# where it is and the clock tree, pins and outline are unchanged. Not kept: logic and netlist,
# which the patch changes by design; placement, which base_layers already holds.
[frozen]
start = "build/compact/layout/final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "a metal-only change on the compact level's routed database, which connects spare cells that its layout placed and changes no base layer"

# ECO SIZE
# A metal-only change adds, removes, moves and resizes no cell. The bound on rerouted nets is
# derived in the specification, section "Targets of the metal-only ECO".
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20
