include = [
  "signoff/jeannette_bin.limits.toml",
  "signoff/jeannette_bin.bumps.toml",
  "signoff/jeannette_bin.modes.toml",
  "signoff/jeannette_bin.common.toml",
]
design = "build/eco/src/design.json"
related_clocks = [["clk", "axi_clk"]]  # axi_clk is clk gated every other cycle, so their edges coincide

[files]
synth = "build/eco/synth/jeannette_bin.synth.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

# FROZEN LAYOUT
# The ECO starts from the signed-off final layout. Only its own cells and wires may differ.
# Not kept: logic and netlist, which the patch changes by design; base_layers, since the ECO adds
# cells and so is not a metal-only change; ports, whose shapes, edges and order pins and
# pin_order already hold.
[frozen]
start = "build/layout/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_trace.trace_data*_DFF_P__*", "_61457_", "u_registers.trace_spare*"]
reason = "the tie cells of trace bits 31:23 are replaced by the second word (bit 24's keeps the name _61457_ that synthesis gave it), and the new select register joins a leaf of the clock tree"

# ECO SIZE
# Derived in the specification's section on the late change.
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 9

[[goal]]
figure = "nets_rerouted"
max = 500
