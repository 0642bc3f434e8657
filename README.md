# Isthmus-KVG

Isthmus-KVG is the block-sparse key/value tile gather unit of a long-context inference
accelerator. It reads the tile indices that the attention mask keeps, fetches each missing 4 KB
tile from one HBM3E channel over AXI4, holds up to 16 tiles in an SRAM slot buffer and multicasts
every tile to the four query-tile matrix arrays that asked for it, under tile credits. One instance
is implemented flat in ASAP7 at 1.2 GHz, with 18 SRAM macros and about 48,000 cells. The chip
carries 32 of them, one per HBM3E channel.

![Placed layout](runs/kvg_placed.png)

The picture is the placed design of commit 8418f3f: the 16 slot macros in eight R180/MX units
across the middle, the index queue macros at the west end of the south strip, the AXI pins on the
south edge, consumer ports 0 and 1 on the north edge and 2 and 3 on the east edge.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 25 ps | 833 ps, slack >= 0 | +43.9 ps at placement (ideal clocks); routed: not yet in this record | LOOKAHEAD 6 placement, 8418f3f |
| Outline | die 2:1, fixed at RTL freeze | 334.80 x 167.40 um (2.000) | LOOKAHEAD 6 placement, 8418f3f |
| Utilization at placement | 56% | 56.3% | LOOKAHEAD 6 placement, 8418f3f |
| Size | about 50,000 cells as placed | 47,683 placed (41,363 synthesized) | LOOKAHEAD 6 placement, 8418f3f |
| SLVT share | at most 25% of cells | 4.2% | LOOKAHEAD 6 placement, 8418f3f |
| Static IR drop per rail | at most 2.5% (17.5 mV) | estimate 9.0 mV VDD, 11.2 mV VSS (1.3%, 1.6%) | grid estimate, 5fe421e |
| Tile fetch interval | at most 64 cycles | 64 | bench workload, 8418f3f |
| Granted read to port output register | at most 6 cycles, equal at all ports | 6, 6, 6, 6 | bench workload, 8418f3f |
| Port rate | 1 beat a cycle | 1.0 | bench workload, 8418f3f |
| Slot recycle | 1 cycle | 1 | bench recycle, 8418f3f |
| Coverage | 90% of lines and branches | 99.7% lines, 99.0% branches | function checks, d9f71c3 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | function checks, d9f71c3 |
| Equivalence | netlists equal to the RTL | synthesized and placed netlists proved | LOOKAHEAD 6 placement, 8418f3f |

The drop estimate rests on the kit's typical-only SRAM views and an estimated power, and every
macro timing figure on the same views with a 10% derate, so both are estimates.

## What is closed and what is open

Closed: the RTL and its testbench at full size, the function targets above, coverage and mutants,
equivalence of the synthesized and placed netlists, the floorplan and power grid, placement at
1.2 GHz, scan swap and stitching (16 chains), and the early sign-off of the constraints on the
placed design.

Open: the clock trees, routing and GDS are not yet part of `make`, and no whole sign-off run has
been made, so the design is **not signed off**. `signoff/pending` lists every open item.

## Building and testing

`make test` is the test command; CI runs its steps one by one (`.ci/run`). It runs the sign-off
command's lock, design, bench, coverage and mutant checks, our own reset and floorplan checks with
their failing cases, the flow through placement, our own scan shift check, equivalence, and the
early sign-off on the placed design. `make place` builds the layout stages into `build/kvg`, each
rerun only when the content of its inputs changes. `make model` runs the Murphi models (outside
CI).

The project needs the `signoff` command, which is its sign-off, and the design tools that
[tools/README.rst](tools/README.rst) lists with their versions and the step each one runs. The open
tools it uses are OpenROAD (pictures), KLayout, Verilator, Python 3 and rumur (for `make model`).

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
| `flow/` | layout scripts: floorplan, power grid, placement, scan, pictures, checks |
| `tools/` | the commands of the design tools |
| `signoff/` | sign-off configuration, the specification's limits, the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
