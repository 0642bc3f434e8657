# Isthmus-KVG

Isthmus-KVG is the block-sparse key/value tile gather unit of a long-context inference
accelerator. It reads the tile indices that the attention mask keeps, fetches each missing 4 KB
tile from one HBM3E channel over AXI4, holds up to 16 tiles in an SRAM slot buffer and multicasts
every tile to the four query-tile matrix arrays that asked for it, under tile credits. One instance
is implemented flat in ASAP7 at 1.2 GHz, with 18 SRAM macros and about 47,000 cells as placed. The
chip carries 32 of them, one per HBM3E channel. The current release is 1.1, made as a functional ECO
on the routed database of release 1.0.

![Placed layout by unit](runs/kvg_placed.png)

The picture is the placed design, which both releases share, drawn by `make picture` in the release
run of release 1.1 (commit f4062a7). Standard cells are coloured by unit: blue index queue and
window, magenta look-ahead and slot table, green fetch and fill, red bank read registers, cyan
crossbar and stations, yellow port output registers, dark green APB and crossings, grey the rest
(step FIFO, delivery, event collection, bank access registers). The 16 slot macros stand in eight
R180/MX units across the middle with open channels, and the index queue macros at the west end of
the south strip. The routed ECO layout with each 512-bit bus in its own colour is in
[runs/kvg_routed.png](runs/kvg_routed.png), and the cells that the ECO of release 1.1 added in
[runs/kvg_eco_cells.png](runs/kvg_eco_cells.png), both from the same run.

## Releases

Clones of main carry no tags, so each release is named here by its commit.

| Release | Commit | Layout | Sign-off | What changed |
|---|---|---|---|---|
| 1.0 | 0838c48 (tag `v1.0`) | `build/kvg`, layout of cc6bc2a | run 6 (recorded), release run on 0838c48 ([runs/release.rst](runs/release.rst)) | first release |
| 1.1 | f4062a7 | `build/kvg_eco`, ECO on the routed database of 1.0 | run 8 (recorded, layout of a7fcf31), release run on f4062a7 ([runs/release_1_1.rst](runs/release_1_1.rst)) | ERROR_INDEX names the first fault of a group; Liberty views with the block's OCV, and scan-shift views; `rst_n` must stay low for 5 `pclk` cycles |

`make gds` still builds the database of release 1.0 from its own RTL, testbench, constraints and
layout scripts, which release 1.1 leaves as they are, and `make eco-gds` builds release 1.1 on it
(eco/eco.mk). The ECO is recorded in [runs/eco_first_fault.rst](runs/eco_first_fault.rst).

## Targets and results

The figures are those of release 1.1 from sign-off run 8 ([runs/signoff.csv](runs/signoff.csv),
rows `kvg-eco`) on the ECO layout of commit a7fcf31, which later commits leave unchanged.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 25 ps | 833 ps, slack >= 0 | +55.9 ps (function), +327.1 ps (shift) | run 8 |
| Hold at FF, 8 ps | slack >= 0 | +1.6 ps (function and shift) | run 8 |
| Outline | die 2:1, fixed at RTL freeze, 56,040 to 56,051 um2 | 334.80 x 167.40 um (2.000), 56,045.5 um2 | run 8 |
| Utilization at placement | 56% | 56.3% (placement of release 1.0, unchanged by the ECO) | floorplan check, cc6bc2a |
| Size | about 50,000 cells as placed | 47,683 placed in release 1.0; 46,636 routed (fill and taps aside) | floorplan check, run 8 |
| SLVT share | at most 25% of cells | 4.6% routed | routed floorplan check, run 8 |
| Static IR drop per rail | at most 2.5% | 7.7 mV, 1.1% (bump-site sources) | run 8 |
| Tile fetch interval | at most 64 cycles | 64 | run 8 bench |
| Granted read to port output register | at most 6 cycles, equal at all ports | 6, 6, 6, 6 | run 8 bench (workload run) |
| Port rate | 1 beat a cycle | 1.0 | run 8 bench |
| Slot recycle | 1 cycle | 1 | run 8 bench |
| Coverage | 90% of lines and branches | 100% lines, 100% branches | run 8 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20; the 17 mutants of the ECO's logic all caught | run 8, `make eco-mutants` |
| Routing | no overflow, no violation, signals on M1 to M7 | 0 overflow, 0 violations | run 8 |
| ECO bounds (set before the first run) | at most 500 cells added, 100 moved, 400 nets rerouted | 146 added, 55 removed, 0 moved, 362 nets rerouted | run 8 |

Every timing figure on a macro path, the power (144.3 mW on the workload) and the drop rest on the
kit's typical-only SRAM views (with a 10% derate on their timing) and on the specification's
estimate of SRAM power, so they are estimates.

## What is closed and what is open

**Signed off.** Release 1.1 is commit f4062a7. From a clean clone of it, with `build/` linked to an
empty folder and an empty `HOME`, `make signoff SIGNOFF_FLAGS=--release` rebuilt release 1.0 and
the ECO and gave **SIGNOFF PASS** at the release bars for both (`kvg` 29 passed, `kvg-eco` 30
passed, the record checks among them), and our own checks passed on both layouts
([runs/release_1_1.rst](runs/release_1_1.rst)). Run 8, the recorded sign-off of the ECO on the layout of a7fcf31,
gave SIGNOFF PASS (29 passed; frozen, equivalence with the patched RTL and the RTL check among them).
Our own checks pass on the ECO layout: the scan shift through all 16 chains, the four-state reset
check on the patched RTL and on its synthesis, the floorplan check on the routed layout, the bus plan
held to the routed layout and its sign-off run, and the 17 mutants of the changed logic. The hold
margin of the ECO (5 ps on its changed ends) covers the gap that `make hold-compare` measured on its
layout (-0.09 to +2.44 ps). signoff/pending is empty, so it is not kept.

These are left open, and none of them is a sign-off item:

- A `rst_n` pulse shorter than about 5 `pclk` cycles that cuts an error report in flight can lose
  the first report after the release, in both releases. The specification now requires a pulse of 5
  `pclk` cycles or more; an RTL fix needs new registers and was not made in the ECO.
- The ECO copies whole cones, so its APB write decode is a second copy fed from the port buffers,
  which adds about 4.1 mm of wire.
- The window's `kept + 1` mutant survives sign-off's draw. The reasons are in
  [tb/README.rst](tb/README.rst).
- One hold buffer a bit stays on the AXI read data (512). A larger lead on the fill input registers
  would move the misses to the fill stations and come within 3 ps of the port skew limit.
- Port 3 crosses the macro row twice, because the placer puts some of its crossbar and station
  registers in the south strip. A region that kept them north cost 48 ps of setup and 3,200 cells.
- The DRC deck runs on 116 of the die's 578 windows a draw.
- `scan_en` has no arcs in the Liberty views, since both modes hold it constant, and no top-level
  flat timing has been run with the views.
- `consN_data` is not specified while `consN_valid` is low.
- The Murphi models prove liveness only at reduced sizes, and the scheduler model's one-word
  window cannot tell `LOOKAHEAD` 4 from 6.

The RTL of release 1.0 is frozen as it stands since commit 8418f3f, and release 1.1 changes it only
through eco/rtl.patch. The outline is that of RTL freeze: die 334.80 x 167.40 um (56,045 um2), core
330.48 x 163.08 um (53,895 um2).

## Building and testing

`make test` is the test command; CI runs its steps one by one (`.ci/run`). It runs the sign-off
command's lock, design, bench, coverage and mutant checks, the bench check of the ECO's
configuration (the patched testbench on the patched RTL), our own reset and floorplan checks with
their failing cases, the flow through placement, the bus plan check on the placed design and its
failing case, our own scan shift check, equivalence, and the early sign-off on the placed design.

`make gds` builds every layout stage of release 1.0 into `build/kvg` (synthesis, floorplan, power
grid, placement, tree, routing, timing ECO on extracted wires, GDS), each rerun only when the content
of its inputs changes. `make eco-gds` applies the patches of `eco/` to a copy of the RTL and
testbench, synthesizes the copy and makes the functional ECO of release 1.1 on that database in
`build/kvg_eco`. `make signoff` runs the whole sign-off of both and our own checks and reports on
them (`SIGNOFF_FLAGS` passes `--release` or `--record`). `make eco-handoff` writes and reads back the
hand-off views of release 1.1 (GDS, netlist, LEF with supply pins, SPEF at SS, TT and FF, Liberty
views with the block's OCV for the function mode at SS, TT and FF and for scan shift at SS and FF,
SDC for each mode) and compares each Liberty view with the block (`make handoff` and
`make handoff-compare` do the same for release 1.0). `make picture picture-routed eco-picture` draws
the three pictures, and `make model` runs the Murphi models (outside CI).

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
| `flow/` | layout scripts by stage, the timing and functional ECOs, hand-off views, reports and checks |
| `eco/` | the RTL and testbench patches of release 1.1 and the make rules of its ECO |
| `tools/` | the commands of the design tools and their hooks |
| `signoff/` | sign-off configuration, the specification's limits, the pending list when there is one |
| `runs/` | the table of runs and a record of each run that decided something |
