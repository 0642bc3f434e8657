# Isthmus-KVG

Isthmus-KVG is the block-sparse key/value tile gather unit of a long-context inference
accelerator. It reads the tile indices that the attention mask keeps, fetches each missing 4 KB
tile from one HBM3E channel over AXI4, holds up to 16 tiles in an SRAM slot buffer and multicasts
every tile to the four query-tile matrix arrays that asked for it, under tile credits. One instance
is implemented flat in ASAP7 at 1.2 GHz, with 18 SRAM macros and about 47,000 cells as placed. The
chip carries 32 of them, one per HBM3E channel.

![Placed layout by unit](runs/kvg_placed.png)

The picture is the placed design of release 1.0 (commit 0838c48), drawn by `make picture` from a
clean clone. Standard cells are coloured by unit: blue index queue and window, magenta look-ahead
and slot table, green fetch and fill, red bank read registers, cyan crossbar and stations, yellow
port output registers, dark green APB and crossings, grey the rest (step FIFO, delivery, event
collection, bank access registers). The 16 slot macros stand in eight R180/MX units across the
middle with open channels, and the index queue macros at the west end of the south strip. The
routed design with each 512-bit bus in its own colour is in
[runs/kvg_routed.png](runs/kvg_routed.png).

## Release 1.0

Release 1.0 is the annotated tag `v1.0` on commit 0838c48. From a clean clone of that commit, with
`build/` linked to an empty folder, `make signoff SIGNOFF_FLAGS=--release` rebuilt every level to
GDS and gave **SIGNOFF PASS** at the release bars, and our own checks passed on the same layout;
`make handoff` then wrote and read back the hand-off views. The run is recorded in
[runs/release.rst](runs/release.rst). The figures below come from the recorded sign-off run
before it (run 6, [runs/signoff.csv](runs/signoff.csv)), on the same layout, which the release run
compared with them.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 25 ps | 833 ps, slack >= 0 | +56.0 ps (function), +327.0 ps (shift) | run 6, cc6bc2a |
| Hold at FF, 8 ps | slack >= 0 | +1.6 ps (function and shift) | run 6, cc6bc2a |
| Outline | die 2:1, fixed at RTL freeze, 56,040 to 56,051 um2 | 334.80 x 167.40 um (2.000), 56,045.5 um2 | run 6, cc6bc2a |
| Utilization at placement | 56% | 56.3% | floorplan check, cc6bc2a |
| Size | about 50,000 cells as placed | 47,683 placed, 46,545 routed (fill and taps aside) | floorplan check and run 6, cc6bc2a |
| SLVT share | at most 25% of cells | 4.6% routed | routed floorplan check, cc6bc2a |
| Static IR drop per rail | at most 2.5% | 7.7 mV, 1.1% (bump-site sources) | run 6, cc6bc2a |
| Tile fetch interval | at most 64 cycles | 64 | run 6 bench, cc6bc2a |
| Granted read to port output register | at most 6 cycles, equal at all ports | 6, 6, 6, 6 | run 6 bench (workload run), cc6bc2a |
| Port rate | 1 beat a cycle | 1.0 | run 6 bench, cc6bc2a |
| Slot recycle | 1 cycle | 1 | run 6 bench, cc6bc2a |
| Coverage | 90% of lines and branches | 100% lines, 100% branches | run 6, cc6bc2a |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | run 6, cc6bc2a |
| Routing | no overflow, no violation, signals on M1 to M7 | 0 overflow, 0 violations | run 6, cc6bc2a |
| Hold buffers | every cell serves the function | 741 (5,237 in run 4) | `make hold-report`, cc6bc2a |

Every timing figure on a macro path, the power (144.3 mW on the workload) and the drop rest on the
kit's typical-only SRAM views (with a 10% derate on their timing) and on the specification's
estimate of SRAM power, so they are estimates.

## What is closed and what is open

**Signed off.** The whole sign-off run on the layout of commit cc6bc2a gives SIGNOFF PASS (run 6,
28 passed, none failed), and the release run from a clean clone of 0838c48, on the same layout,
gives SIGNOFF PASS at the release bars (29 passed, the record check among them). frozen, antenna,
rebuilt, levels and faults have nothing to judge: there is no ECO start, the kit has no antenna
rules, no view is committed, and there is no hardened block or project fault. Our own checks pass
on the same layout: the scan shift through all 16 chains of the routed netlist, the four-state reset
check on the RTL and the synthesized netlist, the floorplan check on the placed and the routed
layout, and the bus plan held to the placed design (in CI) and to the routed design and the sign-off
run. signoff/pending is empty, so it is not kept.

What changed since run 4 is recorded in [runs/hold_repair.rst](runs/hold_repair.rst) (hold buffers
by cause), [runs/fifth_signoff.rst](runs/fifth_signoff.rst) (runs 5 and 6),
[runs/worst_paths.rst](runs/worst_paths.rst) (worst paths and path classes, and what 1.32 GHz would
take) and [runs/crossbar_strip_trial.rst](runs/crossbar_strip_trial.rst). The bus plan is
[doc/bus_plan.rst](doc/bus_plan.rst).

These are left open, and none of them is a sign-off item:

- The window's `kept + 1` mutant survives the default draw, and two of the second draw (`--seed 2`)
  survive. The reasons are in [tb/README.rst](tb/README.rst).
- One hold buffer a bit stays on the AXI read data (512). A larger lead on the fill input registers
  would move the misses to the fill stations and come within 3 ps of the port skew limit.
- Port 3 crosses the macro row twice, because the placer puts some of its crossbar and station
  registers in the south strip. A region that kept them north cost 48 ps of setup and 3,200 cells.
- The DRC deck runs on 116 of the die's 578 windows a draw; three draws on this layout covered 197
  different windows, and none found a fault.
- The Liberty views carry no OCV on their clock-to-output arcs, so the chip must time the block with
  its own 5% derate on (integration notes, Timing models).
- `consN_data` is not specified while `consN_valid` is low.
- The Murphi models prove liveness only at reduced sizes, and the scheduler model's one-word
  window cannot tell `LOOKAHEAD` 4 from 6.

The RTL is frozen as it stands since commit 8418f3f, with the outline that 56% utilization gives on
its placed netlist: die 334.80 x 167.40 um (56,045 um2), core 330.48 x 163.08 um (53,895 um2). From
here on an RTL change needs a reason from a report, a review or a failing test.

## Building and testing

`make test` is the test command; CI runs its steps one by one (`.ci/run`). It runs the sign-off
command's lock, design, bench, coverage and mutant checks, our own reset and floorplan checks with
their failing cases, the flow through placement, the bus plan check on the placed design and its
failing case, our own scan shift check, equivalence, and the early sign-off on the placed design.

`make gds` builds every layout stage into `build/kvg` (synthesis, floorplan, power grid, placement,
tree, routing, ECO on extracted wires, GDS), each rerun only when the content of its inputs changes.
`make signoff` runs the whole sign-off and our own checks and reports on it (`SIGNOFF_FLAGS` passes
`--release` or `--record`); `make handoff` writes and reads back the hand-off views (GDS, netlist,
LEF with supply pins, Liberty and SPEF at SS, TT and FF, SDC for each mode), and
`make handoff-compare` compares each Liberty view with the block. `make picture picture-routed`
draws the two pictures, and `make model` runs the Murphi models (outside CI).

The project needs the `signoff` command, which is its sign-off, and the design tools that
[tools/README.rst](tools/README.rst) lists with their versions and the step each one runs. The open
tools it uses are OpenROAD (pictures), KLayout (GDS merge), Verilator, Python 3 and rumur (for
`make model`).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `kvg` |
| `macros/` | our own simulation models of the two SRAM macros |
| `tb/` | the self-checking testbench and its reference model |
| `tests/` | our own scan shift and reset checks; `tests/cases/` holds the inputs of the failing cases |
| `model/` | Murphi models of the slot protocol and the scheduler |
| `doc/` | specification, interface specification, integration notes, design review, bus plan |
| `constraints/` | SDC by mode (function, shift, layout) |
| `flow/` | layout scripts by stage, the ECO, hand-off views, reports and checks |
| `tools/` | the commands of the design tools and their hooks |
| `signoff/` | sign-off configuration, the specification's limits, the pending list when there is one |
| `runs/` | the table of runs and a record of each run that decided something |
