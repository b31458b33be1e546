include = [
  "signoff/jeannette_bin_1200mhz.limits.toml",
  "signoff/jeannette_bin.bumps.toml",
  "signoff/jeannette_bin.common.toml",
]
design = "build/1200mhz/design.json"
related_clocks = [["clk", "axi_clk"]]  # axi_clk is clk gated every other cycle, so their edges coincide

# MODES
# Functional timing at the grade's periods; scan shift runs at 10 ns as released.
[[mode]]
name = "func"
sdc = ["constraints/jeannette_bin_1200mhz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jeannette_bin.shift.sdc"]

[files]
synth = "build/1200mhz/synth/jeannette_bin.synth.v"
def = "build/1200mhz/layout/final.def"
gds = "build/1200mhz/layout/final.gds"

# FOOTPRINT
# The grade is laid out anew, but keeps the frozen level's outline, pins and pin order, so that
# the chip can place either grade in the same spot. Logic, placement and the clock tree are the
# grade's own.
[frozen]
start = "build/layout/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the grade is a new layout of the released function in the frozen footprint"
