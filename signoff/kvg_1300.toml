# Sign-off configuration of the 1300 MHz grade of Isthmus-KVG, one flat instance
include = ["signoff/kvg_1300.limits.toml", "signoff/kvg_power_sources.toml", "signoff/kvg_design.toml", "signoff/kvg_crossings_released.toml"]
name = "kvg-1300"
design = "$build_dir/design.json"
patience = 3

# make passes the grade's build folder here
[vars]
build_dir = "build/kvg_1300"

[files]
synth = "$build_dir/synth.v"
def = "$build_dir/final.def"
gds = "$build_dir/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kvg_1300_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvg_1300_shift.sdc"]
