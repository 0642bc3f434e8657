Release run of release 2.0
==========================

Release 2.0 is commit ceac056: the 1300 MHz grade (level ``kvg-1300``) beside the four layouts of
the release 1.2 chain. The grade's layout is that of run 12 (commit a6d0574), which later commits
rebuild unchanged; its figures are those that run 12 recorded in runs/signoff.csv (rows
``kvg-1300``). Clones of main carry no tags, so the README's table of releases names the commit.

The run was made on 2026-12-22 from a clean clone of ceac056 beside the folder that holds the locked
limits, with those limits copied in first (``rsync -rl --exclude pending``, which changed no file's
content), ``build/`` linked to an empty folder and an empty ``HOME``::

    make signoff SIGNOFF_FLAGS=--release
    make grade-handoff
    make grade-picture

``make signoff`` built release 1.0 from synthesis to GDS, release 1.1 on it, the spare database on
that and the metal-only fix on the spare database, while the grade was built from its RTL copy to
GDS beside them. It then signed off release 1.0 and release 1.1 side by side with the grade's
sign-off, then the spare database and the fix side by side, ran our own checks on each layout, and
compared the grade's abstract with release 1.2's. It took 161 minutes on the 15 cores of the
machine (22:56 to 01:38 UTC): the chain's four layouts took 13 minutes, the first pair of sign-offs
78 and 81 minutes with the grade's sign-off (93 minutes) and checks beside them, the second pair 52
minutes, and the chain's checks and the abstracts 17 minutes. Three sign-offs at once left 2 GB of
the 47 GB available at the worst moment. Every step ended with exit 0 but the routed bus check of the
spare database, the listed miss of release 1.2, which ``make spare-checks`` goes on past. The two
later commands took a minute, since the grade's views were already written for the pin comparison.

The verdicts::

    SIGNOFF PASS kvg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kvg-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS kvg-spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS kvg-fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS kvg-1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each ran record, and the record check found each run's figures equal to the recorded ones within
its tolerance (25 of 25 items each).

=================  ============  ============  ============  ============  ============
Figure             kvg           kvg-eco       kvg-spare     kvg-fix       kvg-1300
=================  ============  ============  ============  ============  ============
setup, function    +56.0 ps      +55.9 ps      +55.9 ps      +55.9 ps      +22.5 ps
setup, shift       +327.0 ps     +327.1 ps     +327.1 ps     +327.0 ps     +243.3 ps
hold, FF           +1.6 ps       +1.6 ps       +1.6 ps       +1.6 ps       +1.7 ps
power              145.63 mW     145.63 mW     145.63 mW     145.65 mW     158.17 mW
static drop        7.87 mV       7.87 mV       7.87 mV       7.87 mV       8.76 mV
cells, routed      46,545        46,636        47,257        47,257        49,191
bench cycles       13,643        13,643        13,643        13,643        13,699
=================  ============  ============  ============  ============  ============

The grade's figures equal those that run 12 recorded in runs/signoff.csv (setup 0.022477 ns, hold
0.001668 ns, 158.171 mW) and its drop of 8.755 mV in the run's record. The chain's power reads as
in the release run of release 1.2 (145.6 mW, against the 144.3 mW recorded by runs 6 to 10, within
the record check's tolerance).

The final DEF of each layout is byte for byte that of the earlier builds (sha256 prefixes 89ca8fad
for release 1.0, fd9cbe48 for 1.1, b63f0eac for the spare database, af03f245 for the fix, and
9777a67b for the grade, as in the working folder's build of run 12).

Our own checks on the grade::

    reset sweep     first_fault widened to 108 cycles and 110-cycle pulses: 279 trials, every
                    bench run passed
    scan shift      16 passed
    reset           RTL 34 and routed netlist 34 passed
    floorplan       routed, with the spare list: 12 passed (SLVT 8.1%, 23 groups of 27 cells,
                    within 35.4 um of every control, event, crossing and APB register)
    hold compare    the flow -0.03 to +5.78 ps against sign-off at its 20 worst FF ends
    path report     every class written, from the signed-off run
    bus plan        159 rows checked, 0 failed (doc/bus_plan_1300.rst)
    pins            the grade's abstract against release 1.2's: 2811 passed, 0 failed

and on the chain, as in the release run of release 1.2: scan shift 16, reset 34 and 34, routed
floorplan 11 (release 1.0 placed), 10 (release 1.0 and 1.1 routed) and 12 (spare database and
fix), hold compare up to +3.51, +2.44, +2.48 and +2.45 ps, 17 of 17 mutants of release 1.1 and 18
of 18 of the fix caught with the comment-only mutant reported, bus plan of the fix 159 of 159, and
the spare database's bus plan 2 failed (``cons0_data`` and ``cons1_data`` by 6.8 ps, the listed
miss).

``make grade-handoff`` rejected the five bad views and held every Liberty view of the grade to the
block within 2 ps: largest -1.10 ps (function and shift, SS, ``cons3_data[255]``), +0.94 ps
(function, TT, ``apb_pready``), -0.58 ps (function and shift, FF, ``cons3_data[65]``). The fix's
views, written by ``make fix-handoff`` for the pin comparison, held within 0.94 ps. The pictures
runs/kvg_1300_placed.png and runs/kvg_1300_routed.png are those that ``make grade-picture`` drew in
this run.

What was not run
----------------

The grade's checks of its limits in time (``make grade-pclk-limit`` and
``make grade-memory-latency``) came after ceac056 and are not part of this run; they were run on
the same RTL in the working folder (run record grade_1300_time_limits). The DRC deck ran on its
default draw of 116 of the 578 windows for each layout. No top-level flat timing was run with the
views.
