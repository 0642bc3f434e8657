# Sign-off configuration of Isthmus-KVG, one flat instance
include = ["signoff/kvg.limits.toml", "signoff/kvg_power_sources.toml", "signoff/kvg_design.toml", "signoff/kvg_crossings_released.toml"]
design = "design.json"
patience = 3

# make passes its build folder here
[vars]
build_dir = "build/kvg"

[files]
synth = "$build_dir/synth.v"
def = "$build_dir/final.def"
gds = "$build_dir/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kvg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvg_shift.sdc"]
