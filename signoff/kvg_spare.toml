# Sign-off configuration of the spare cells: release 1.1 with 23 groups of
# spare cells placed into its routed database
include = ["signoff/kvg.limits.toml", "signoff/kvg_power_sources.toml", "signoff/kvg_design.toml", "signoff/kvg_crossings_released.toml"]
name = "kvg-spare"
design = "$base_dir/design.json"
patience = 3

# make passes its build folders here: the spare database's, and release 1.1's
[vars]
build_dir = "build/kvg_spare"
base_dir = "build/kvg_eco"

# The spares change no function, so release 1.1's netlist and design file stand.
[files]
synth = "$base_dir/synth.v"
def = "$build_dir/final.def"
gds = "$build_dir/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kvg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvg_shift.sdc"]

# The spares go into fill space of the routed database of release 1.1, so ports,
# pins, outline, clock tree and the place of every cell stay as they were.
[frozen]
start = "$base_dir/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["spare_g*_flop*"]
reason = "the spare flops are new sinks only by name: their clock pins are tied low and no clock reaches them"

# Bounds, set from the spare plan before the first sign-off run. The plan has
# 23 groups of 27 cells (621). Fill is taken out under them and the gaps are
# filled again, which adds fill cells of new names, about 0.8 for each spare
# cell in a trial of the flow. The router routes the 46 tie nets and mends
# some neighbours.
[[goal]]
figure = "cells_added"
max = 1300

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200
