# Sign-off configuration of release 1.1: the first-fault ERROR_INDEX change,
# made as a functional ECO on the routed database of release 1.0
include = ["signoff/kvg.limits.toml", "signoff/kvg_power_sources.toml", "signoff/kvg_design.toml", "signoff/kvg_crossings_released.toml"]
name = "kvg-eco"
design = "$build_dir/design.json"
patience = 3

# make passes its build folders here: the ECO's, and the release-1.0 layout it starts from
[vars]
build_dir = "build/kvg_eco"
base_dir = "build/kvg"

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

# The ECO starts from the routed database of release 1.0. Only the cones of the
# 32 changed registers are replaced, so ports, pins, outline, clock tree and the
# place of every other cell stay as they were.
[frozen]
start = "$base_dir/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_049959_", "_049960_", "_049961_", "_049963_", "_049964_", "_049966_", "_049967_", "_049969_", "_049970_", "_049972_", "_049973_", "_049975_", "_049976_", "_049978_", "_049979_", "_049981_", "_049982_", "_049984_", "_049985_", "_049987_", "_049988_", "_049990_", "_049991_", "_049993_", "_049994_", "_049996_", "_049997_", "_049999_", "_050000_", "_050002_", "_050003_", "_050005_", "_050006_", "_050008_", "_050009_", "_050883_", "_050884_", "_050885_", "_050886_", "_050888_", "_050889_", "_050890_", "_050891_", "_050892_", "_050893_", "_050895_", "_050896_", "_050897_", "_050898_", "_050900_", "_050902_", "_050904_", "_050906_", "_050907_", "_050909_"]
reason = "the listed gates are the old fan-in cones of ERROR_INDEX and the core's pending index, which drive nothing once the new cones are connected and are removed"

# ECO bounds, set from the plan before the first sign-off run. The patch adds
# 137 gates and leaves 55 gates of the old cones dead, and the fill is laid
# again, which in the flow's own trial took out 341 fill cells and put 332 back,
# and gave 83 others another master. No cell but fill moves, since all others
# are locked while the new cells are placed. The router rewires the 137 new nets
# and the 56 nets whose pins changed, and some neighbours where it mends spacing.
[[goal]]
figure = "cells_added"
max = 500

[[goal]]
figure = "cells_removed"
max = 450

[[goal]]
figure = "cells_moved"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 400
