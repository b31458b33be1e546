include = "signoff/jeannette_bin.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]  # axi_clk is clk gated every other cycle, so their edges coincide

[files]
synth = "build/synth/jeannette_bin.synth.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/jeannette_bin.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jeannette_bin.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through a two-stage synchronizer in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizers, and the tester holds both resets inactive while shifting"
