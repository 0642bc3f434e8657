# Isthmus-KVG

Isthmus-KVG is the block-sparse key/value tile gather unit of a long-context inference
accelerator. It reads the tile indices that the attention mask keeps, fetches each missing 4 KB
tile from one HBM3E channel over AXI4, holds up to 16 tiles in an SRAM slot buffer and multicasts
every tile to the four query-tile matrix arrays that asked for it, under tile credits. One instance
is implemented flat in ASAP7 at 1.2 GHz, with 18 SRAM macros and about 48,000 cells as placed. The
chip carries 32 of them, one per HBM3E channel.

![Placed layout](runs/kvg_placed.png)

The picture is the placed design of commit 46228b7: the 16 slot macros in eight R180/MX units
across the middle, the index queue macros at the west end of the south strip, the AXI pins on the
south edge, consumer ports 0 and 1 on the north edge and 2 and 3 on the east edge. The routed
layout is in [runs/kvg_routed.png](runs/kvg_routed.png).

## Targets and results

Figures marked "sign-off" come from the whole sign-off run (`make signoff`, then once more with
`--record`) recorded in [runs/second_signoff.rst](runs/second_signoff.rst), on the routed layout
of commit 46228b7; its main figures are in [runs/signoff.csv](runs/signoff.csv).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 25 ps | 833 ps, slack >= 0 | +47.8 ps (function), hold +3.7 ps at FF | sign-off, 46228b7 |
| Outline | die 2:1, fixed at RTL freeze | 334.80 x 167.40 um (2.000), 56,045 um2 | sign-off, 46228b7 |
| Utilization at placement | 56% | 56.3% | floorplan check, 46228b7 |
| Size | about 50,000 cells as placed | 47,683 placed, 51,140 routed (fill aside) | floorplan check, 46228b7 |
| SLVT share | at most 25% of cells | 4.1% routed | floorplan check, 46228b7 |
| Static IR drop per rail | at most 2.5% | 7.8 mV, 1.1% (bump-site sources) | sign-off, 46228b7 |
| Tile fetch interval | at most 64 cycles | 64 | sign-off bench, 46228b7 |
| Granted read to port output register | at most 6 cycles, equal at all ports | 6, 6, 6, 6 | sign-off bench, 46228b7 |
| Port rate | 1 beat a cycle | 1.0 | sign-off bench, 46228b7 |
| Slot recycle | 1 cycle | 1 | sign-off bench, 46228b7 |
| Coverage | 90% of lines and branches | 100% lines, 100% branches | sign-off, 46228b7 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off, 46228b7 |
| Routing | no overflow, no violation, signals on M1 to M7 | 0 overflow, 0 violations | sign-off, 46228b7 |

Every timing figure on a macro path, the power and the drop rest on the kit's typical-only SRAM
views (with a 10% derate on their timing) and on the specification's estimate of SRAM power, so
they are estimates.

## What is closed and what is open

**Signed off.** The whole sign-off run on the routed layout of commit 46228b7 ends in SIGNOFF
PASS: 28 checks passed, none failed, and frozen, antenna, rebuilt, levels, faults and record had
nothing to judge (there is no ECO start, the kit has no antenna rules, no view is committed,
there is no hardened block or project fault, and the record was being written). Our own checks pass on the same
layout: the scan shift through all 16 chains of the routed netlist, the four-state reset check on
the RTL and the synthesized netlist, and the floorplan check on the placed and the routed layout.
signoff/pending is empty, so it is not kept.

These are left open, and none of them is a sign-off item:

- Two mutants survive. The reasons are in [tb/README.rst](tb/README.rst).
- The Murphi models prove liveness only at reduced sizes, and the scheduler model's one-word
  window cannot tell `LOOKAHEAD` 4 from 6.
- The DRC deck ran on 116 of the die's 578 windows, as the sign-off command samples them.
- No `--release` run was made.
- The APB registers and the `pclk` tree sit in the south-west rather than the north-west, because
  the placer puts them beside the scheduler.

The RTL is frozen as it stands since commit 8418f3f, with the outline that 56% utilization gives on its placed
netlist: die 334.80 x 167.40 um (56,045 um2), core 330.48 x 163.08 um (53,895 um2), 56.3% measured
by `flow/check_floorplan.py`. From here on an RTL change needs a reason from a report, a review or
a failing test.

## Building and testing

`make test` is the test command; CI runs its steps one by one (`.ci/run`). It runs the sign-off
command's lock, design, bench, coverage and mutant checks, our own reset and floorplan checks with
their failing cases, the flow through placement, our own scan shift check, equivalence, and the
early sign-off on the placed design. `make gds` builds every layout stage into `build/kvg`, each
rerun only when the content of its inputs changes; `make signoff` runs the whole sign-off and our
own checks on it; `make handoff` writes the hand-off views (GDS, LEF, Liberty and SPEF for each
corner, netlist, SDC). `make model` runs the Murphi models (outside CI).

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
| `tests/` | our own scan shift and reset checks; `tests/cases/` holds their inputs |
| `model/` | Murphi models of the slot protocol and the scheduler |
| `doc/` | specification, interface specification, integration notes, design review |
| `constraints/` | SDC by mode (function, shift, layout) |
| `flow/` | layout scripts: floorplan, power grid, placement, scan, tree, routing, GDS, views, checks |
| `tools/` | the commands of the design tools |
| `signoff/` | sign-off configuration, the specification's limits, the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
