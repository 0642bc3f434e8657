# Sign-off configuration of the compact derivative of Isthmus-KVG, one flat instance
include = ["signoff/kvg_compact.limits.toml", "signoff/kvg_compact_power_sources.toml", "signoff/kvg_design.toml", "signoff/kvg_crossings_released.toml"]
name = "kvg-compact"
design = "$build_dir/design.json"
patience = 3

# make passes the derivative's build folder here
[vars]
build_dir = "build/kvg_compact"

[files]
synth = "$build_dir/synth.v"
def = "$build_dir/final.def"
gds = "$build_dir/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kvg_compact_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvg_compact_shift.sdc"]
