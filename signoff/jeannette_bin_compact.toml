include = [
  "signoff/jeannette_bin_compact.limits.toml",
  "signoff/jeannette_bin_compact.bumps.toml",
  "signoff/jeannette_bin.modes.toml",
  "signoff/jeannette_bin.common.toml",
]
design = "build/eco/src/design.json"
related_clocks = [["clk", "axi_clk"]]  # axi_clk is clk gated every other cycle, so their edges coincide

[files]
synth = "build/compact/synth/jeannette_bin.synth.v"
def = "build/compact/layout/final.def"
gds = "build/compact/layout/final.gds"

# PIN ORDER
# The derivative is laid out anew on a smaller die, so pin positions and the outline differ from
# the frozen level's by design; each pin keeps its edge and its place in the order along it.
[frozen]
start = "build/layout/final.def"
keep = ["pin_order"]
reason = "the compact derivative keeps the frozen level's pin edges and order on its smaller outline"
