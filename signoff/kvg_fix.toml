# Sign-off configuration of release 1.2: the fix of the short core reset, made
# in metal only on the spare database
include = ["signoff/kvg.limits.toml", "signoff/kvg_power_sources.toml", "signoff/kvg_design.toml", "signoff/kvg_crossings_released.toml"]
name = "kvg-fix"
design = "$build_dir/design.json"
patience = 3

# make passes its build folders here: the fix's, and the spare database it starts from
[vars]
build_dir = "build/kvg_fix"
base_dir = "build/kvg_spare"

# The synthesized netlist of the RTL with the patches of releases 1.1 and 1.2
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

# Only metal changes: every cell of the spare database, fill included, keeps its
# master and place. The clock tree gains the new counter's flops as sinks.
[frozen]
start = "$base_dir/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
except = ["spare_g09_flop0", "spare_g09_flop1", "spare_g09_flop2", "spare_g10_flop0", "spare_g10_flop1", "spare_g10_flop2", "spare_g10_flop3"]
reason = "the seven spare flops that hold the new settle count join a clock leaf of clk, through metal"

# Bounds, set from the patch before the first sign-off run. The patch takes at
# most 40 spares (the fix script stops beyond), and no cell may be added,
# removed, resized or moved. The router wires about 40 new nets and the nets
# that lose or gain pins (source register, reset, clock leaf, tie nets, chain).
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
max = 150
