# Sign-off configuration of release 3.1: the reset-domain crossing and race
# fixes, made in metal only on the routed database of the compact derivative
include = ["signoff/kvg_compact.limits.toml", "signoff/kvg_compact_power_sources.toml", "signoff/kvg_design.toml", "signoff/kvg_crossings_3_1.toml"]
name = "kvg-compact-eco"
design = "$build_dir/design.json"
patience = 3

# make passes its build folders here: the fix's, and the derivative's it starts from
[vars]
build_dir = "build/kvg_compact_eco"
base_dir = "build/kvg_compact"

# The synthesized netlist of the RTL with the patches of releases 1.2 and 3.1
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

# Only metal changes: every cell of the derivative, fill included, keeps its
# master and place. The clock tree gains four spare flops.
[frozen]
start = "$base_dir/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
except = ["spare_g12_flop2", "spare_g04_flop3", "spare_g12_flop0", "spare_g12_flop1"]
reason = "spare flops join clock leaves through metal: reset_seen on pclk, the request and acknowledge of one edge before on clk, and taken on pclk"

# Bounds, set from the crossing fix before its first sign-off run. The two
# fixes take 17 spares, and no cell may be added, removed, resized or moved.
# The router wired 17 new nets and 38 nets that lost or gained pins or were
# mended.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60
