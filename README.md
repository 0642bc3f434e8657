# Isthmus-KVG

Isthmus-KVG is the block-sparse key/value tile gather unit of a long-context inference
accelerator. It reads the tile indices that the attention mask keeps, fetches each missing 4 KB
tile from one HBM3E channel over AXI4, holds up to 16 tiles in an SRAM slot buffer and multicasts
every tile to the four query-tile matrix arrays that asked for it, under tile credits. One instance
is implemented flat in ASAP7 with 18 SRAM macros and about 49,000 cells, and the chip carries 32 of
them. Release 1.2 is the block at 1.2 GHz, release 2.0 adds a 1300 MHz grade in the same die and
pins, and the compact derivative (release 3.0) puts the function of release 1.2 at 1.2 GHz into a
die 11.3% smaller. Release 3.1 fixes the derivative's reset-domain crossings and reset-assertion
races in metal only on its routed database.

![Compact derivative, placed, by unit](runs/kvg_compact_placed.png)

The compact derivative as placed (the layout of run 13, drawn by `make compact-picture` in the
release run of 3.0): blue index queue and
window, magenta look-ahead and slot table, green fetch and fill, red bank read registers, cyan
crossbar and stations, yellow port output registers, dark green APB and crossings, grey the rest.
The 16 slot macros stand in eight units across the die, and the index queue macros at the west end
of the south strip. The other layouts' pictures are in runs/.

## Releases

Clones carry no tags, so each release is named by its commit.

| Release | Commit | Layout | What changed |
|---|---|---|---|
| 1.0 | 0838c48 | `build/kvg` | first release ([runs/release.rst](runs/release.rst)) |
| 1.1 | f4062a7 | `build/kvg_eco`, ECO on the routed database of 1.0 | ERROR_INDEX names the first fault of a group; Liberty views ([runs/release_1_1.rst](runs/release_1_1.rst)) |
| 1.2 | 545eee2 | `build/kvg_spare` and `build/kvg_fix`, spare cells and a metal-only fix on 1.1 | 23 spare groups; a short `rst_n` loses no error report ([runs/release_1_2.rst](runs/release_1_2.rst)) |
| 2.0 | ceac056 | `build/kvg_1300`, the RTL of 1.2 again at 769.2 ps, same die and pins | the 1300 MHz grade `kvg-1300` ([runs/release_2_0.rst](runs/release_2_0.rst)) |
| 3.0 | 8b3230d | `build/kvg_compact`, the RTL of 1.2 again at 833.3 ps in a 315.36 x 157.68 um die | the compact derivative `kvg-compact` ([runs/release_3_0.rst](runs/release_3_0.rst)) |
| 3.1 | not yet made | `build/kvg_compact_eco`, two metal-only ECOs on 3.0 | reset-domain crossings: each reset alone leaves every crossing whole, also where it reaches a handshake's flops at two edges (`kvg-compact-eco`, [runs/release_3_1_eco.rst](runs/release_3_1_eco.rst), [runs/release_3_1_races.rst](runs/release_3_1_races.rst)) |

## Targets and results

Every figure comes from sign-off run 16, which signed all seven layouts off again with `--record`
at commit a6f6c5d, each layout rebuilt byte for byte: release 1.2 is the layout of the fix (first
built at be893f6), the grade that of a6d0574 and the compact derivative that of 1ca60ad. The
recorded figures are in [runs/signoff.csv](runs/signoff.csv) under `kvg-fix`, `kvg-1300` and
`kvg-compact`, the `scan_en` row comes from `make scan-enable-paths` on the same runs, and the
utilization, SLVT share and spare reach from the floorplan check of the same layouts. Each layout is held to its own limits, which differ
only in the period, the bounds and the outline.

| Target | Specification | Release 1.2 | 1300 MHz grade | Compact derivative |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 25 ps | 833.3 / 769.2 / 833.3 ps | +55.9 ps (shift +329.2) | +22.5 ps (shift +243.3) | +57.6 ps (shift +163.6) |
| `scan_en` at the 10 ns test clock, setup SS / hold FF | slack >= 0 | +5,821 / +59.6 ps | +6,253 / +5.0 ps | +5,884 / +8.5 ps |
| Hold at FF, 8 ps | slack >= 0 | +1.6 ps | +1.7 ps | +0.73 ps |
| Bound on crossings and resets | 800 / 750 / 800 ps | met | met | met |
| Die | 2:1, fixed | 334.80 x 167.40 um, 56,045 um2 | the same, every pin as in 1.2 | 315.36 x 157.68 um, 49,726 um2 |
| Utilization at placement | 56% / 56% / 64% | 56.3% | 56.6% | 64.0% |
| Cells, routed (fill and taps aside) | about 50,000 | 47,257 | 49,191 | 49,182 |
| SLVT share | at most 25% | 4.5% | 8.1% | 4.9% |
| Static IR drop per rail | at most 2.5% | 7.7 mV, 1.1% | 8.75 mV, 1.25% | 10.2 mV, 1.45% |
| Tile fetch interval | at most 64 cycles | 64 | 64 | 64 |
| Granted read to port output register | at most 6 cycles, equal | 6, 6, 6, 6 | 6, 6, 6, 6 | 6, 6, 6, 6 |
| Port rate, slot recycle | 1 beat a cycle, 1 cycle | 1.0, 1 | 1.0, 1 | 1.0, 1 |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants caught | 26 of 30, 14 of 20 in control | 30, 19 | 30, 19 | 30, 19 |
| Routing on M1 to M7 | no overflow, no violation | 0, 0 | 0, 0 | 0, 0 |
| Spare cells: nearest group to every control register | 23 groups, within 40 um | 37.5 um | 35.4 um | 28.7 um |
| Power on the workload (estimate) | none | 145.7 mW | 158.2 mW | 147.8 mW |

Release 3.1 (sign-off run 16, the fixes of commits 08ec113 and db7eb34 on the layout of run 13) has
every figure of the compact derivative but setup, +59.7 ps (shift +166.1), hold, +0.76 ps, and
`scan_en`, +5,886 / +9.5 ps, and keeps its outline, pins, cells and places; the two fixes took 17
spares and rerouted 55 nets ([runs/release_3_1_races.rst](runs/release_3_1_races.rst)).

Every figure on a macro path, the power and the drop rest on the kit's typical-only SRAM views and
the specification's estimate of SRAM power, so they are estimates.

## What is closed and what is open

[doc/status.rst](doc/status.rst) gives each layout's checks and open items in full.

- **Scan enable at the test clock** is timed in every level's shift mode since a6f6c5d, against the
  10 ns test clocks at SS and FF, with `pclk` a copy of `clk` there; before, both modes held
  `scan_en` constant and no sign-off timed it ([runs/scan_enable_shift.rst](runs/scan_enable_shift.rst)).
  Run 16 signed all seven layouts off again with `--record`: SIGNOFF PASS at every level, every own
  check passing but the spare database's listed bus miss. The release runs below came before it.

- **Release 1.2** is signed off: its release run gave SIGNOFF PASS at the release bars for all four
  layouts of the chain, and the release runs of 2.0 and 3.0 did again. Open, none a sign-off item: the
  spare database's routed bus check misses two port rows by 6.8 ps, the window's `kept + 1` mutant
  survives, and port 3 crosses the macro row twice.
- **1300 MHz grade** (release 2.0) is signed off: SIGNOFF PASS `kvg-1300` at the release bars in
  the release runs of ceac056 and 8b3230d. Open: the hold compare's 5.8 ps at one scan input, from
  the port budgets' reference register, which the compact derivative's flow now picks as sign-off
  does.
- **Compact derivative** (release 3.0) is signed off: the release run of 8b3230d on a clean clone
  gave SIGNOFF PASS at the release bars for all six layouts in 154 minutes, and every own check
  passed but the spare database's listed bus miss ([runs/release_3_0.rst](runs/release_3_0.rst)).
  Open: hold holds with 0.73 ps, since the flow's extraction read up to 4.7 ps above sign-off on
  two register paths; port 3 still crosses the row twice
  ([runs/compact_outline_trials.rst](runs/compact_outline_trials.rst)); the drop of 10.2 mV is above
  the plan's 8.7 mV.
- **Release 3.1** is signed off on its layout, not released: run 16 gave SIGNOFF PASS
  `kvg-compact-eco` with `--record` on the layout with both fixes, and our own checks pass. Among
  them the crossing check fails release 3.0 in each of its four reset-domain cases, and the reset
  skew check fails 3.1 without its race fix in each of the races D5 to D8; both pass 3.1. Open: the
  release run of all seven layouts on a clean clone has not been made, hold holds with 0.76 ps, and
  the skew check covers only the listed flop groups at one `pclk` rate.

## Building and testing

`make test` is the test command, and CI runs its steps one by one (`.ci/run`): sign-off's lock,
design, bench, coverage and mutant checks, our own reset, scan, floorplan and bus plan checks with
their failing cases, the flow through placement with equivalence and the early sign-off, for
release 1.2, the 1300 MHz grade and the compact derivative, and the bench, crossing check, reset
skew check, synthesis, equivalence and early check of release 3.1. The 41 steps took 6 minutes
(376 s) on a clean clone of 6b8b0eb with an empty `HOME`.

`make gds`, `make eco-gds`, `make spare-gds`, `make fix-gds`, `make grade-gds`, `make compact-gds`
and `make compact-eco-gds` build the seven layouts into `build/`, each stage rerun only when the content of
its inputs changes. `make signoff` builds them all, then signs each off and runs our own checks on
it (`SIGNOFF_FLAGS` passes `--release` or `--record`). A sign-off needs about 18 GB in its first
minutes, so a queue runs at most three at once, twelve minutes apart, each only with 24 GB free and
the third only with 30 GB. `make fix-handoff`, `make grade-handoff`,
`make compact-handoff` and `make compact-eco-handoff` write and read back the hand-off views (GDS, netlist, LEF, SPEF, Liberty by
mode and corner, SDC by mode) and compare each Liberty view with the block. `make model` runs the
Murphi models (outside CI).

The project needs the `signoff` command, which is its sign-off, and the design tools that
[tools/README.rst](tools/README.rst) lists with their versions and the step each one runs. The open
tools it uses are OpenROAD (pictures), KLayout (GDS merge), ImageMagick (picture colors), Yosys and
ABC (the metal-only fix's mapping), Verilator, Python 3 and rumur.

## Repository

| Folder | Contents |
|---|---|
| `rtl/`, `macros/` | SystemVerilog RTL, top `kvg`, and our own SRAM models |
| `tb/`, `tests/`, `model/` | the testbench and its reference model, our own checks and their failing cases, Murphi models |
| `doc/` | specification, interface specification, integration notes, design review, bus plans, status |
| `constraints/` | SDC by mode for each grade |
| `flow/` | layout scripts by stage, ECOs, hand-off views, reports and checks |
| `eco/`, `grade/`, `compact/` | make rules and settings of releases 1.1, 1.2 and 3.1, the 1300 MHz grade and the compact derivative |
| `tools/` | the commands of the design tools and their hooks |
| `signoff/` | sign-off configurations and the specification's limits |
| `runs/` | the table of runs and a record of each run that decided something |
