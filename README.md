# Isthmus-KVG

Isthmus-KVG is the block-sparse key/value tile gather unit of a long-context inference
accelerator. It reads the tile indices that the attention mask keeps, fetches each missing 4 KB
tile from one HBM3E channel over AXI4, holds up to 16 tiles in an SRAM slot buffer and multicasts
every tile to the four query-tile matrix arrays that asked for it, under tile credits. One instance
is implemented flat in ASAP7 at 1.2 GHz, with 18 SRAM macros and about 47,000 cells as placed. The
chip carries 32 of them, one per HBM3E channel. The current release is 1.2: 23 groups of spare cells
placed into the routed database of release 1.1, and the fix of a short core reset that lost an error
report, made in the metal layers alone on those spares. Release 2.0 adds a 1300 MHz grade of the same
function, die and pins, for chips on 10.4 Gb/s channels, signed off in the same release run as the
release 1.2 chain.

![Placed layout by unit](runs/kvg_placed.png)

The picture is the placed design, which every release shares, drawn by `make picture` in the release
run of release 1.2 (commit 545eee2). Standard cells are coloured by unit: blue index queue and
window, magenta look-ahead and slot table, green fetch and fill, red bank read registers, cyan
crossbar and stations, yellow port output registers, dark green APB and crossings, grey the rest
(step FIFO, delivery, event collection, bank access registers). The 16 slot macros stand in eight
R180/MX units across the middle with open channels, and the index queue macros at the west end of
the south strip. [runs/kvg_spares.png](runs/kvg_spares.png) shows the spare groups with the 35 spares
that the fix of release 1.2 uses, and [runs/kvg_routed.png](runs/kvg_routed.png) the routed layout of
release 1.2 with each 512-bit bus in its own colour, both from the same release run;
[runs/kvg_eco_cells.png](runs/kvg_eco_cells.png) shows the cells that the ECO of release 1.1 added.

## Releases

Clones of main carry no tags, so each release is named here by its commit.

| Release | Commit | Layout | Sign-off | What changed |
|---|---|---|---|---|
| 1.0 | 0838c48 (tag `v1.0`) | `build/kvg`, layout of cc6bc2a | run 6 (recorded), release run on 0838c48 ([runs/release.rst](runs/release.rst)) | first release |
| 1.1 | f4062a7 | `build/kvg_eco`, ECO on the routed database of 1.0 | run 8 (recorded, layout of a7fcf31), release run on f4062a7 ([runs/release_1_1.rst](runs/release_1_1.rst)) | ERROR_INDEX names the first fault of a group; Liberty views with the block's OCV, and scan-shift views; `rst_n` must stay low for 5 `pclk` cycles |
| 1.2 | 545eee2 | `build/kvg_spare`, spare cells on the routed database of 1.1; `build/kvg_fix`, the fix in metal only on it | run 9 (spare database) and run 10 (fix), both recorded; release run on 545eee2 ([runs/release_1_2.rst](runs/release_1_2.rst)) | 23 groups of spare cells (575 spares); `rst_n` of any width loses no error report (design review E2); input hold bounds for the top; faster testbench |
| 2.0 | ceac056 | `build/kvg_1300`, the RTL of release 1.2 implemented again at 769.2 ps in the same die and pins, spares placed with the design; the layouts of release 1.2 as they were | run 12 (recorded, layout of a6d0574, [runs/grade_1300_signoff.rst](runs/grade_1300_signoff.rst)); release run on ceac056 of all five layouts, 161 minutes ([runs/release_2_0.rst](runs/release_2_0.rst)) | the 1300 MHz grade (`kvg-1300`) |

`make gds` still builds the database of release 1.0 from its own RTL, testbench, constraints and
layout scripts, which the later releases leave as they are, `make eco-gds` builds release 1.1 on it
(eco/eco.mk), `make spare-gds` puts the spare cells into that database (eco/spare.mk), and
`make fix-gds` makes the fix of release 1.2 on the spare database in the metal layers alone
(eco/metal_fix.mk). `make grade-gds` builds the 1300 MHz grade from synthesis on (grade/grade.mk),
with the layout scripts of release 1.0, the grade's constraints (`constraints/kvg_1300_*.sdc`, the
period in `kvg_1300_grade.sdc` alone) and its settings (`grade/settings.tcl`). The steps are recorded in [runs/eco_first_fault.rst](runs/eco_first_fault.rst),
[runs/spare_cells.rst](runs/spare_cells.rst) and [runs/short_reset_fix.rst](runs/short_reset_fix.rst).

## Targets and results

Release 1.2's figures are those of sign-off run 10 ([runs/signoff.csv](runs/signoff.csv), rows
`kvg-fix`) on the layout of the metal-only fix, made by the scripts of commit be893f6 on the spare
database of commit efcef96 (run 9); later commits leave both unchanged. The 1300 MHz grade's figures
are those of sign-off run 12 (rows `kvg-1300`) on the grade's layout of commit a6d0574, which later
commits rebuild unchanged; the release run of release 2.0 (commit ceac056) read every one of them
again. Each grade is held to its own limits; where they differ, the grade's
value follows the slash.

| Target | Specification | Release 1.2 | 1300 MHz grade |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 25 ps | 833 / 769.2 ps, slack >= 0 | +55.9 ps (function), +327.0 ps (shift), run 10 | +22.5 ps (function), +243.3 ps (shift), run 12 |
| Hold at FF, 8 ps | slack >= 0 | +1.6 ps, run 10 | +1.7 ps, run 12 |
| Bound on crossings and reset inputs | 800 / 750 ps | met (+327.0 ps), run 10 | met (+243.3 ps), run 12 |
| Outline | die 2:1, fixed at RTL freeze, 56,040 to 56,051 um2 | 334.80 x 167.40 um (2.000), 56,045.5 um2, run 10 | the same, and every pin as in 1.2 (2,811 of 2,811 checks of the two abstracts), run 12 and `make grade-pins` |
| Utilization at placement | 56% | 56.3% (placement of release 1.0), floorplan check | 56.6%, floorplan check of a6d0574 |
| Size | about 50,000 cells as placed | 47,683 placed in release 1.0; 47,257 routed (fill and taps aside), 621 of them spare cells, run 10 | 49,866 placed; 49,191 routed (fill and taps aside), 621 of them spare cells, run 12 |
| SLVT share | at most 25% of cells | 4.5% routed, run 10 | 8.1% routed, run 12 |
| Static IR drop per rail | at most 2.5% | 7.7 mV, 1.1% (bump-site sources), run 10 | 8.75 mV, 1.25%, run 12 |
| Tile fetch interval | at most 64 cycles | 64, run 10 bench | 64, run 12 bench at 769.2 ps |
| Granted read to port output register | at most 6 cycles, equal at all ports | 6, 6, 6, 6, run 10 bench | 6, 6, 6, 6, run 12 bench |
| Port rate | 1 beat a cycle | 1.0, run 10 bench | 1.0, run 12 bench |
| Slot recycle | 1 cycle | 1, run 10 bench | 1, run 12 bench |
| Coverage | 90% of lines and branches | 100% lines, 100% branches, run 10 | 100% lines (884), 100% branches (305), run 12 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20; the 18 mutants of the fix's logic and the 17 of release 1.1's all caught, run 10 | 30 of 30, 19 of 20, run 12 |
| Routing | no overflow, no violation, signals on M1 to M7 | 0 overflow, 0 violations, run 10 | 0 overflow, 0 violations, run 12 |
| Power on the workload (estimate) | none | 144.3 mW, run 10 | 158.2 mW, run 12 |
| Spare cells (set in the specification) | 1 to 2% of the logic cells; a group within 40 um of every control, event, crossing and APB register | 575 spares in 23 groups, 2.0% of 28,942; within 37.5 um (47.9 um of every register), routed floorplan check, run 9 | the same 23 groups placed with the design; within 35.4 um (48.0 um of every register), routed floorplan check of a6d0574 |
| Spare stage bounds (set before its first run) | at most 1,300 cells added, 0 moved, 200 nets rerouted | 621 added, 0 removed or moved, 130 nets rerouted, run 9 | not applicable |
| Fix bounds (set before its first run) | no cell added, removed, resized or moved; at most 150 nets rerouted and 40 spares | none; 50 nets rerouted; 35 spares used, 540 left, run 10 | not applicable |

Every timing figure on a macro path, the power (144.3 and 158.2 mW on the workload) and the drop rest on the
kit's typical-only SRAM views (with a 10% derate on their timing) and on the specification's
estimate of SRAM power, so they are estimates.

## What is closed and what is open

**Signed off.** Release 1.2 is signed off: its release run on a clean clone of 545eee2 gave SIGNOFF
PASS at the release bars for all four layouts of the chain (kvg 29 passed, kvg-eco, kvg-spare and
kvg-fix 30 each, record checks among them), with every final DEF byte for byte as before
([runs/release_1_2.rst](runs/release_1_2.rst), which also tells how the fix's part was run a second
time in that clone). The release run of release 2.0 signed the four off again in one make call,
with the same verdicts and final DEFs ([runs/release_2_0.rst](runs/release_2_0.rst)). Run 9, the
recorded sign-off of the spare database, and run 10, the recorded sign-off of the fix, gave SIGNOFF
PASS (29 passed each; frozen, equivalence and the RTL check among them). The fix's [frozen] table
keeps the base layers of the spare database, so sign-off saw no cell added, removed, resized or
moved, and it lists only the seven spare flops that join a clock leaf. Our own checks pass on the
fix's layout: the scan shift through all 16 chains with the seven new flops on chain 3, the
four-state reset check on the patched RTL and on the layout's netlist, the routed floorplan check
with the spare list, the bus plan held to the routed layout and its sign-off run, and the 18 mutants
of the changed logic. On the spare database the scan shift, reset and floorplan checks pass, and the
bus plan check is a listed miss (below). The hold margin of the fix (5 ps on its new ends, which
have 20 ps or more) covers the gap that `make hold-compare` measured (-0.09 to +2.45 ps).
signoff/pending is empty, so it is not kept.

These are left open, and none of them is a sign-off item:

- The routed bus check of the spare database fails two port-output rows (`cons0_data[127:0]` and
  `cons1_data[127:0]`) by 6.8 ps against the table of release 1.2. Sign-off refers port budgets to
  the register nearest the mean clock arrival, and each layout of the chain moves that register.
  `make spare-checks` runs the check and goes on past it.
- The spare plan cannot mend a fault that needs a clock gate, more than 12 flops in one place or
  SLVT speed, and a new flop lengthens the leaf it joins: the fix took 14 ps from paths launched on
  its leaf (design review E3).
- A core reset that lands inside the capture window of the `pclk` edge that takes a report can
  leave a mix of its bits in STATUS and ERROR_INDEX (design review E4). It is not tested.
- `scan_in[1]` and `scan_in[14]` meet hold only with sign-off's port driver. With an ideal edge at
  the pins, as the views are written, they miss by up to 4.4 ps at FF on the layout of release 1.2.
  The integration notes give the top a minimum input hold of 8 ps on the scan inputs and 2 ps on the
  index stream.
- The ECO of release 1.1 copies whole cones, so its APB write decode is a second copy fed from the
  port buffers, which adds about 4.1 mm of wire.
- The window's `kept + 1` mutant survives sign-off's draw. The reasons are in
  [tb/README.rst](tb/README.rst).
- One hold buffer a bit stays on the AXI read data (512). A larger lead on the fill input registers
  would move the misses to the fill stations and come within 3 ps of the port skew limit.
- Port 3 crosses the macro row twice, because the placer puts some of its crossbar and station
  registers in the south strip. A region that kept them north cost 48 ps of setup and 3,200 cells.
- The release run of release 1.2, with sign-off version 1.6d, read 145.6 mW on every layout against
  the 144.3 mW that runs 6 to 10 recorded; the record checks held it within their tolerance, and the
  table above keeps the recorded figure.
- The DRC deck runs on 116 of the die's 578 windows a draw.
- `scan_en` has no arcs in the Liberty views, since both modes hold it constant, and no top-level
  flat timing has been run with the views.
- `consN_data` is not specified while `consN_valid` is low.
- The Murphi models prove liveness only at reduced sizes, and the scheduler model's one-word
  window cannot tell `LOOKAHEAD` 4 from 6.

The RTL of release 1.0 is frozen as it stands since commit 8418f3f, and the later releases change it
only through eco/rtl.patch and eco/rtl_1_2.patch. The outline is that of RTL freeze: die 334.80 x
167.40 um (56,045 um2), core 330.48 x 163.08 um (53,895 um2).

**1300 MHz grade.** The grade is signed off and released as release 2.0. Its release run on a clean
clone of ceac056 gave SIGNOFF PASS kvg-1300 at the release bars (29 passed, the record check among
them) beside SIGNOFF PASS for the four layouts of the release 1.2 chain, in 161 minutes, with every
final DEF byte for byte as before ([runs/release_2_0.rst](runs/release_2_0.rst)). Its figures are
those of run 12, which gave SIGNOFF PASS kvg-1300 on the layout of a6d0574 in the working folder
with `--record`. Our own checks pass on it in the release run: the core reset sweep widened for its
period, the scan shift through all 16 chains, the four-state reset check on the RTL of release 1.2
and on the routed netlist, the routed floorplan check with the spare list, the pins of its abstract
against release 1.2's (2,811 of 2,811), its bus plan held to the routed layout (159 of 159), the
worst path report and the hold compare ([runs/grade_1300_signoff.rst](runs/grade_1300_signoff.rst)).
Its hand-off views are built and read back, and each Liberty view agrees with the block within 2 ps
(`make grade-handoff`). The plan and its review are in the specification (section 1300 MHz grade)
and the design review (G1 to G15). Open for the grade, none of them a sign-off item:

- The hold compare reads the flow up to 5.8 ps above sign-off at one FF end
  (`bank0.read_slice0.q[6]/SI`, from `scan_in[9]`, +3.6 ps at sign-off), more than the grade's 4 ps
  margin. The cause is the port budgets' reference register: sign-off picks the register nearest
  the mean clock arrival at each corner on its own (`port0.output_slice2.q[91]` at FF), while the
  flow, with both corners loaded, keeps one for both (`bank1.read_slice2.q[73]`), whose FF arrival
  is 5.6 ps later; with sign-off's own parasitics the flow still read +5.6 ps there. Every port
  path of the flow carries such an offset; the next layout should reference the FF register for
  the minimum port delays.
- The locked testbench's core reset sweep is sized in core cycles for 833 ps and stops 6 ns short of
  the handshake at 769 ps (design review G12). A widened copy of it passes on the grade's RTL
  (`make grade-reset-sweep`, 279 trials). The grade's limits in time are tested outside the locked
  bench (G8, G9; [runs/grade_1300_time_limits.rst](runs/grade_1300_time_limits.rst)): a unit bench
  of the event crossing meets the settle count's rule at `pclk` 86 MHz and misses it at 80 MHz
  (`make grade-pclk-limit`), and the workload keeps one tile every 64 cycles at 950 cycles of memory
  latency, 731 ns, and not at 1,000 (`make grade-memory-latency`; the full rate held to 955).
- The locked testbench's `apb_reset` run holds only near its 10 ns `pclk`: at 11.6 and 12.5 ns the
  tile that it faults is already resident, so no error is raised (found with a copy of the bench,
  same record).
- Holding port 3's crossbar and station registers north of the row overflowed global route, so
  port 3 still crosses the row twice ([runs/grade_1300_port3_trial.rst](runs/grade_1300_port3_trial.rst)).
- The window's `kept + 1` mutant survives on the grade too.

## Building and testing

`make test` is the test command; CI runs its steps one by one (`.ci/run`). It runs the sign-off
command's lock, design, bench, coverage and mutant checks, the bench checks of releases 1.1 and 1.2
(their patched testbenches on their patched RTL), our own reset and floorplan checks with their
failing cases, the flow through placement, the bus plan check on the placed design and its failing
case, our own scan shift check, equivalence, and the early sign-off on the placed design. For the
1300 MHz grade it runs the bench at the grade's period, the event crossing's unit bench at the
slowest `pclk` of each grade with its two failing cases, the flow through placement with the
spares, the placed floorplan and bus plan checks, the pin comparison with release 1.2 and its failing case (one pin moved), the scan shift check,
equivalence of the synthesized and placed netlists, and the early sign-off. The 25 steps took 18
minutes on a clean clone of 2ced66e with an empty `HOME` (the 24 before the unit bench took 15 to
22 minutes).

`make gds` builds every layout stage of release 1.0 into `build/kvg` (synthesis, floorplan, power
grid, placement, tree, routing, timing ECO on extracted wires, GDS), each rerun only when the content
of its inputs changes. `make eco-gds` applies the patches of release 1.1 to a copy of the RTL and
testbench, synthesizes the copy and makes the functional ECO on that database in `build/kvg_eco`.
`make spare-gds` places the spare cells into it (`build/kvg_spare`, with the spare list
`spares.tsv`), and `make fix-gds` applies the patches of release 1.2, maps the changed logic onto the
spare types and makes the fix in the metal layers alone (`build/kvg_fix`). `make signoff` builds the
four layouts of the chain, signs them off two at a time and then runs our own checks and reports on
each, and beside them builds and signs off the 1300 MHz grade with its checks (`make grade-signoff`,
output in `build/kvg_1300/logs/make_grade_signoff.log`), then compares the two abstracts
(`SIGNOFF_FLAGS` passes `--release` or `--record`). Each sign-off took about an hour alone on this
machine; the whole target has not been run in this form yet. `make fix-handoff` writes and reads back the hand-off views of
release 1.2 (GDS, netlist, LEF with supply pins, SPEF at SS, TT and FF, Liberty views with the
block's OCV for the function mode at SS, TT and FF and for scan shift at SS and FF, SDC for each
mode) and compares each Liberty view with the block (`make eco-handoff` and `make handoff` do the
same for releases 1.1 and 1.0). `make picture fix-picture fix-picture-routed` draw the
pictures (`make picture-routed` with `BUILD_DIR` set to a later layout's folder would rebuild release
1.0 into it), and `make model` runs the Murphi models (outside CI). For the grade,
`make grade-handoff`, `make grade-bus-plan` and `make grade-picture` write its hand-off views, the
generated parts of its bus plan and its pictures
([runs/kvg_1300_placed.png](runs/kvg_1300_placed.png), [runs/kvg_1300_routed.png](runs/kvg_1300_routed.png)).

The project needs the `signoff` command, which is its sign-off, and the design tools that
[tools/README.rst](tools/README.rst) lists with their versions and the step each one runs. The open
tools it uses are OpenROAD (pictures), KLayout (GDS merge), Yosys and ABC (the mapping of a
metal-only fix onto the spare types), Verilator, Python 3 and rumur (for `make model`).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `kvg` |
| `macros/` | our own simulation models of the two SRAM macros |
| `tb/` | the self-checking testbench and its reference model |
| `tests/` | our own scan shift and reset checks; `tests/cases/` holds the inputs of the failing cases |
| `model/` | Murphi models of the slot protocol and the scheduler |
| `doc/` | specification, interface specification, integration notes, design review, bus plan |
| `constraints/` | SDC by mode (function, shift, layout), for each grade |
| `flow/` | layout scripts by stage, the timing and functional ECOs, the spare stage and the metal-only fix, hand-off views, reports and checks |
| `eco/` | the RTL and testbench patches of releases 1.1 and 1.2 and the make rules of their stages |
| `grade/` | the 1300 MHz grade: its make rules, layout settings, design file writer and the pin table of release 1.2 |
| `tools/` | the commands of the design tools and their hooks |
| `signoff/` | sign-off configuration, the specification's limits, the pending list when there is one |
| `runs/` | the table of runs and a record of each run that decided something |
