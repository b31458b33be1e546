# MODES OF THE RELEASED LEVELS (1.0 GHz)
[[mode]]
name = "func"
sdc = ["constraints/jeannette_bin.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jeannette_bin.shift.sdc"]
