include = "signoff/jeannette_bin.limits.toml"
design = "design.json"

[files]
synth = "build/synth/jeannette_bin.synth.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]
