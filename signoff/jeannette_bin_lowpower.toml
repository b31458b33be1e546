include = [
  "signoff/jeannette_bin_lowpower.limits.toml",
  "signoff/jeannette_bin.bumps.toml",
  "signoff/jeannette_bin.modes.toml",
  "signoff/jeannette_bin.common.toml",
]
design = "build/lowpower/src/design.json"
related_clocks = [["clk", "axi_clk"]]  # axi_clk is clk gated every other cycle, so their edges coincide

# The layout stage read. Power estimates before routing take an earlier one: -D stage=cts
[vars]
stage = "final"

[files]
synth = "build/lowpower/synth/jeannette_bin.synth.v"
def = "build/lowpower/layout/$stage.def"
gds = "build/lowpower/layout/final.gds"

# FOOTPRINT
# The level is laid out anew, but keeps the frozen level's outline, pins and pin order, so that
# the chip can take it in place of the released block. Logic, placement and the clock tree are
# its own.
[frozen]
start = "build/layout/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the low-power level is a new layout of the released function in the frozen footprint"
