Status of the releases
======================

This page keeps what is signed off and what is left open for each layout of the block, in more
detail than the README. The figures are in the README's targets table and in runs/signoff.csv, and
each run is recorded in runs/.

Every level's shift mode times ``scan_en`` against the 10 ns test clocks at SS and FF since commit
a6f6c5d, with ``pclk`` a copy of ``clk`` in that mode (runs/scan_enable_shift.rst). Until then both
modes held it constant, so no sign-off below run 16 timed it. Run 16, ``make signoff`` with
``--record`` at that commit, signed all seven layouts off again, each rebuilt byte for byte: SIGNOFF
PASS at every level, and our own checks passing but the spare database's listed bus miss. The
release runs named below came before it.

Release 1.2
-----------

Release 1.2 is signed off: its release run on a clean clone of 545eee2 gave SIGNOFF
PASS at the release bars for all four layouts of the chain (kvg 29 passed, kvg-eco, kvg-spare and
kvg-fix 30 each, record checks among them), with every final DEF byte for byte as before
(runs/release_1_2.rst, which also tells how the fix's part was run a second
time in that clone). The release runs of releases 2.0 and 3.0 signed the four off again in one make call
each, with the same verdicts and final DEFs (runs/release_2_0.rst, runs/release_3_0.rst). Run 9, the
recorded sign-off of the spare database, and run 10, the recorded sign-off of the fix, gave SIGNOFF
PASS (29 passed each; frozen, equivalence and the RTL check among them). The fix's [frozen] table
keeps the base layers of the spare database, so sign-off saw no cell added, removed, resized or
moved, and it lists only the seven spare flops that join a clock leaf. Our own checks pass on the
fix's layout: the scan shift through all 16 chains with the seven new flops on chain 3, the
four-state reset check on the patched RTL and on the layout's netlist, the routed floorplan check
with the spare list, the bus plan held to the routed layout and its sign-off run, and the 18 mutants
of the changed logic. On the spare database the scan shift, reset and floorplan checks pass, and the
bus plan check is a listed miss (below). The hold margin of the fix (5 ps on its new ends, which
have 20 ps or more) covers the gap that ``make hold-compare`` measured (-0.09 to +2.45 ps).
signoff/pending is empty, so it is not kept.

These are left open, and none of them is a sign-off item:

- The routed bus check of the spare database fails two port-output rows (``cons0_data[127:0]`` and
  ``cons1_data[127:0]``) by 6.8 ps against the table of release 1.2. Sign-off refers port budgets to
  the register nearest the mean clock arrival, and each layout of the chain moves that register.
  ``make spare-checks`` runs the check and goes on past it.
- The spare plan cannot mend a fault that needs a clock gate, more than 12 flops in one place or
  SLVT speed, and a new flop lengthens the leaf it joins: the fix took 14 ps from paths launched on
  its leaf (design review E3).
- One reset asserted without the other can break four crossings between the clocks (design review
  E4, D1, D3 and D4, listed under Release 3.1 below). The integration notes give the rule that
  avoids them.
- ``scan_in[1]`` and ``scan_in[14]`` meet hold only with sign-off's port driver. With an ideal edge at
  the pins, as the views are written, they miss by up to 4.4 ps at FF on the layout of release 1.2.
  The integration notes give the top a minimum input hold of 8 ps on the scan inputs and 2 ps on the
  index stream.
- The ECO of release 1.1 copies whole cones, so its APB write decode is a second copy fed from the
  port buffers, which adds about 4.1 mm of wire.
- The window's ``kept + 1`` mutant survives sign-off's draw. The reasons are in
  tb/README.rst.
- One hold buffer a bit stays on the AXI read data (512). A larger lead on the fill input registers
  would move the misses to the fill stations and come within 3 ps of the port skew limit.
- Port 3 crosses the macro row twice, because the placer puts some of its crossbar and station
  registers in the south strip. A region that kept them north cost 48 ps of setup and 3,200 cells.
- Sign-off version 1.6d reads 145.6 to 145.7 mW on the chain's layouts, where runs 6 to 10 recorded
  144.3 mW with an earlier version. Run 16 recorded the new figures.
- The DRC deck runs on 116 of the die's 578 windows a draw.
- No top-level flat timing has been run with the Liberty views.
- ``consN_data`` is not specified while ``consN_valid`` is low.
- The Murphi models prove liveness only at reduced sizes, and the scheduler model's one-word
  window cannot tell ``LOOKAHEAD`` 4 from 6.

The RTL of release 1.0 is frozen as it stands since commit 8418f3f, and the later releases change it
only through eco/rtl.patch and eco/rtl_1_2.patch. The outline is that of RTL freeze: die 334.80 x
167.40 um (56,045 um2), core 330.48 x 163.08 um (53,895 um2).

1300 MHz grade
--------------

The grade is signed off and released as release 2.0. Its release run on a clean
clone of ceac056 gave SIGNOFF PASS kvg-1300 at the release bars (29 passed, the record check among
them) beside SIGNOFF PASS for the four layouts of the release 1.2 chain, in 161 minutes, with every
final DEF byte for byte as before (runs/release_2_0.rst), and the release run of release 3.0
gave the same verdict and figures (runs/release_3_0.rst). Its figures are
those of run 12, which gave SIGNOFF PASS kvg-1300 on the layout of a6d0574 in the working folder
with ``--record``. Our own checks pass on it in the release run: the core reset sweep widened for its
period, the scan shift through all 16 chains, the four-state reset check on the RTL of release 1.2
and on the routed netlist, the routed floorplan check with the spare list, the pins of its abstract
against release 1.2's (2,811 of 2,811), its bus plan held to the routed layout (159 of 159), the
worst path report and the hold compare (runs/grade_1300_signoff.rst).
Its hand-off views are built and read back, and each Liberty view agrees with the block within 2 ps
(``make grade-handoff``). The plan and its review are in the specification (section 1300 MHz grade)
and the design review (G1 to G15). Open for the grade, none of them a sign-off item:

- The hold compare reads the flow up to 5.8 ps above sign-off at one FF end
  (``bank0.read_slice0.q[6]/SI``, from ``scan_in[9]``, +3.6 ps at sign-off), more than the grade's 4 ps
  margin. The cause is the port budgets' reference register: sign-off picks the register nearest
  the mean clock arrival at each corner on its own (``port0.output_slice2.q[91]`` at FF), while the
  flow, with both corners loaded, keeps one for both (``bank1.read_slice2.q[73]``), whose FF arrival
  is 5.6 ps later; with sign-off's own parasitics the flow still read +5.6 ps there. Every port
  path of the flow carries such an offset; the next layout should reference the FF register for
  the minimum port delays.
- The locked testbench's core reset sweep is sized in core cycles for 833 ps and stops 6 ns short of
  the handshake at 769 ps (design review G12). A widened copy of it passes on the grade's RTL
  (``make grade-reset-sweep``, 279 trials). The grade's limits in time are tested outside the locked
  bench (G8, G9; runs/grade_1300_time_limits.rst): a unit bench
  of the event crossing meets the settle count's rule at ``pclk`` 86 MHz and misses it at 80 MHz
  (``make grade-pclk-limit``), and the workload keeps one tile every 64 cycles at 950 cycles of memory
  latency, 731 ns, and not at 1,000 (``make grade-memory-latency``; the full rate held to 955).
- The locked testbench's ``apb_reset`` run holds only near its 10 ns ``pclk``: at 11.6 and 12.5 ns the
  tile that it faults is already resident, so no error is raised (found with a copy of the bench,
  same record).
- Holding port 3's crossbar and station registers north of the row overflowed global route, so
  port 3 still crosses the row twice (runs/grade_1300_port3_trial.rst).
- The window's ``kept + 1`` mutant survives on the grade too.
- The four reset-domain crossing cases of release 1.2 (under Release 3.1 below), with the same rule.

Compact derivative
------------------

The compact derivative (``kvg-compact``) is signed off and released as release 3.0. Its release
run on a clean clone of 8b3230d gave SIGNOFF PASS kvg-compact at the release bars (29 passed, record
25 of 25) beside SIGNOFF PASS for the other five layouts, in 154 minutes, with all six final DEFs
byte for byte as before and every own check passing but the spare database's listed bus miss
(runs/release_3_0.rst). Run 13 gave SIGNOFF PASS kvg-compact on the layout of commit 1ca60ad with ``--record`` (28 passed;
frozen, antenna, rebuilt, levels and faults not applicable, record written), and the five released
layouts rebuilt byte for byte with the scripts of that commit (run records, sign-off of the compact
derivative). Our own checks pass on it: the placed and routed floorplan checks (outline, row height,
pin plan, keep-outs, macro orientation, chains, routing layers, SLVT share, 23 spare groups and
their reach), the scan shift through all 16 chains, the four-state reset check on the RTL of release
1.2 and on the routed netlist, the bus plan against its own table (159 of 159), the worst path
report and the hold comparison. Its hand-off views are built and read back, and each Liberty view
agrees with the block within 1.21 ps (``make compact-handoff``).
The plan is in the specification (section Compact derivative), its review in the design review (C1
to C9), and the outline trials in the run records (row height and port 3 trials).

Open for the derivative, none of them a sign-off item:

- Three sign-offs 12 minutes apart left 3.7 GB of the machine's memory at the worst moment of the
  release run of 3.0. A run that needs more room should start the third sign-off only with about
  28 GB available, which was not tried.
- Hold at FF holds with 0.73 ps. The flow's extraction read up to 4.7 ps more hold slack than
  sign-off's on register paths (a scan hop into port 3's stations, the fill stations of slice 2),
  more than the 4 ps margin was sized for. A next layout should repair with 5 ps in hand.
- Port 3 still crosses the macro row twice (203 of its 1,024 crossbar and station registers south of
  the row). One step lower the placer kept it north, but that layout missed the spare reach and had
  9.6 ps less setup slack.
- The static drop is 10.2 mV (1.45%), above the plan's 8.7 mV, with its peak in the east column.
- The window's ``kept + 1`` mutant survives on the derivative too.
- The four reset-domain crossing cases of release 1.2 (under Release 3.1 below), with the same rule.
  Release 3.1 fixes them on this layout.

Release 3.1
-----------

Release 3.1 (``kvg-compact-eco``) is the reset-domain crossing fix and the reset-assertion race fix,
made in metal only on the routed database of release 3.0, with its RTL change in eco/rtl_3_1.patch
and eco/rtl_3_1_races.patch (specification, section Reset-domain crossings). It is signed off on its
layout but not yet released: run 16 gave SIGNOFF PASS kvg-compact-eco with ``--record`` on the
layout of commit db7eb34 (17 spares, no change of the base layers), and the release run of all
seven layouts on a clean clone has not been made. Our own checks pass on it: scan shift through all
16 chains, the four-state reset check on the patched RTL and on the layout's netlist, the routed
floorplan with the spares used and left, the outline and every pin against release 3.0 in the
layout and in the hand-off LEF, the hold comparison, the path report, the bus plan's routed check,
23 of 23 mutants of the changed logic caught by the bench, the crossing check or the reset skew
check, the crossing check, which fails release 3.0 in each of its four cases, and the reset skew
check, which fails release 3.1 without the race fix in each of D5 to D8. The hand-off views of
release 3.1 agree with the block within 1.21 ps (runs/release_3_1_eco.rst, runs/release_3_1_races.rst).

It closes four cases that stay open in releases 1.2, 2.0 and 3.0, whose RTL is not changed. Each
needs one reset without the other, and the integration notes (section Resets and credits) give the
rule for each:

- An error report cut by ``rst_n`` alone can leave a mix of its bits and zeros in STATUS and
  ERROR_INDEX (design review E4). The chip asserts ``presetn`` with ``rst_n`` or accepts it.
- A counter copy taken across ``rst_n`` alone can be a value that the core never held, until the
  next copy (D1). The rule is that of E4.
- ``presetn`` alone at the end of a drain, with CTRL.enable set again, can let the core capture a mix
  of BASE and 0 and fetch the words it takes meanwhile from the wrong address (D3). The chip asserts
  ``presetn`` with ``rst_n``, or software clears CTRL.enable and waits for STATUS.busy to read 0
  before ``presetn`` alone.
- ``presetn`` alone in the ``pclk`` cycle after the APB side captures a report loses that report
  (D4). The rule is that of D3, after which only a stray beat or credit overflow report can still be
  lost this way.

The crossing check (``make reset-crossing-fails``) shows the four cases on the RTL of release 3.0,
and the reset skew check (``make reset-skew-fails``) the four races D5 to D8 on release 3.1 without
its race fix, in every CI run. Open in release 3.1:

- Hold is +0.7 ps at FF, the derivative's own path, which the fixes do not touch.
- The reset skew check skews only the listed groups of each handshake, runs ``pclk`` at 80 MHz only,
  and sees the counter-copy race through a capture-window monitor, since a zero-delay run cannot
  show a torn copy (runs/release_3_1_races.rst).
- The window's ``kept + 1`` mutant survives sign-off's draw here too, as in every level.
