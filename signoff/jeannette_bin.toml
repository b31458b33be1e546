include = [
  "signoff/jeannette_bin.limits.toml",
  "signoff/jeannette_bin.bumps.toml",
  "signoff/jeannette_bin.modes.toml",
  "signoff/jeannette_bin.common.toml",
]
design = "design.json"
related_clocks = [["clk", "axi_clk"]]  # axi_clk is clk gated every other cycle, so their edges coincide

[files]
synth = "build/synth/jeannette_bin.synth.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"
