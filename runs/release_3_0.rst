Release run of release 3.0
==========================

Release 3.0 is commit 8b3230d: the compact derivative (level ``kvg-compact``) beside the four
layouts of the release 1.2 chain and the 1300 MHz grade. The derivative's layout is that of run 13
(commit 1ca60ad), which later commits rebuild unchanged, and its figures are those that run 13
recorded in runs/signoff.csv (rows ``kvg-compact``). Clones of main carry no tags, so the README's
table of releases names the commit.

The run was made on 2026-12-23 from a clean clone of 8b3230d beside the folder that holds the locked
limits, with those limits copied in first (``rsync -rl --exclude pending``, which changed no file's
content), ``build/`` linked to an empty folder and an empty ``HOME``::

    make signoff SIGNOFF_FLAGS=--release
    make compact-handoff
    make compact-picture

How it ran
----------

The first attempt (run record, first release run attempt of release 3.0) started three sign-offs
together and ran out of memory. One sign-off takes about 18 GB for its first ten minutes, while its
six timing sessions and the router's tile checks run, and about 10 GB for the hour after, so
commit 8b3230d runs the six sign-offs from a queue (``flow/run_queue.py``). At most three run at
once, each starts at least 12 minutes after the one before and only with 24 GB available, and each
is followed in its slot by our own checks of its layout.

``make signoff`` took 154 minutes (09:43 to 12:17 UTC) on the 15 cores of the machine:

=========================  ========  ========  ==========================================
Step                       Start     End       Note
=========================  ========  ========  ==========================================
six layouts                09:43     09:53     the chain beside the derivative and grade
kvg, then its checks       09:53     10:48     sign-off 54 minutes
kvg-eco, then checks       10:05     11:01     sign-off 50 minutes
kvg-compact, then checks   10:17     11:26     sign-off 68 minutes
kvg-spare, then checks     10:48     11:31     sign-off 41 minutes
kvg-fix, then checks       11:01     11:46     sign-off 39 minutes
kvg-1300, then checks      11:26     12:14     sign-off 45 minutes
abstracts compared         12:14     12:17     the grade's against release 1.2's
=========================  ========  ========  ==========================================

The queue's memory log read its lowest available memory, 3.7 GB, at 11:06:57, with the fix's
sign-off five minutes in, the spare database's 18 minutes in and the derivative's in its last
hour. The first three had left 5.8 GB at 10:22. So three sign-offs 12 minutes apart fit on this
machine, but with a thin margin. Two sign-offs whose heavy first phases overlap by a few minutes
use most of it. A later run that must leave more room should start the third sign-off only with
about 28 GB available. That makes the run longer, and it was not tried.

The verdicts
------------

::

    SIGNOFF PASS kvg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kvg-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS kvg-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kvg-spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS kvg-fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS kvg-1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each ran record, and the record check found each run's figures equal to the recorded ones within
its tolerance (25 of 25 items each).

=================  ==========  ==========  ==========  ==========  ==========  ===========
Figure             kvg         kvg-eco     kvg-spare   kvg-fix     kvg-1300    kvg-compact
=================  ==========  ==========  ==========  ==========  ==========  ===========
setup, function    +56.0 ps    +55.9 ps    +55.9 ps    +55.9 ps    +22.5 ps    +57.6 ps
setup, shift       +327.0 ps   +327.1 ps   +327.1 ps   +327.0 ps   +243.3 ps   +163.6 ps
hold, FF           +1.6 ps     +1.6 ps     +1.6 ps     +1.6 ps     +1.7 ps     +0.73 ps
power              145.63 mW   145.63 mW   145.63 mW   145.65 mW   158.17 mW   147.76 mW
static drop        7.87 mV     7.87 mV     7.87 mV     7.87 mV     8.76 mV     10.18 mV
cells, routed      46,545      46,636      47,257      47,257      49,191      49,182
bench cycles       13,643      13,643      13,643      13,643      13,699      13,643
=================  ==========  ==========  ==========  ==========  ==========  ===========

The final DEF of each layout is byte for byte that of the earlier builds (sha256 prefixes 89ca8fad
for release 1.0, fd9cbe48 for 1.1, b63f0eac for the spare database, af03f245 for the fix, 9777a67b
for the grade and ab4b7f48 for the compact derivative, the layout of run 13).

Our own checks
--------------

On the compact derivative::

    floorplan       placed 16 passed, routed with the spare list 15 passed
    scan shift      16 chains passed
    reset           RTL 34 and routed netlist 34 passed
    hold compare    the flow +0.13 to +4.72 ps against sign-off at its 20 worst FF ends
    path report     worst setup 57.7 ps, sign-off 57.6 ps
    bus plan        159 rows checked, 0 failed (doc/bus_plan_compact.rst)

On the grade, as in the release run of release 2.0: scan shift 16, reset 34 and 34, routed
floorplan 14, hold compare -0.03 to +5.78 ps, path report within 0.14 ps of sign-off, bus plan 159
of 159, the reset sweep (279 trials), the pclk and memory latency limits with their failing cases,
and the comparison of its abstract with release 1.2's (2811 passed, 0 failed).

On the chain, as in the release run of release 2.0: scan shift 16, reset 34 and 34, floorplan 13
(release 1.0 placed), 12 (release 1.0 and 1.1 routed) and 14 (spare database and fix), hold compare up to
+3.51, +2.44, +2.48 and +2.45 ps, 17 of 17 mutants of release 1.1 and 18 of 18 of the fix caught
with the comment-only mutant reported, bus plan of the fix 159 of 159, and the spare database's
bus plan 2 failed (``cons0_data`` and ``cons1_data`` by 6.8 ps, the listed miss that
``make spare-checks`` goes on past). Every sign-off's mutant check names the window's
``kept + 1`` mutant as its one control survivor, the listed weakness.

``make compact-handoff`` took 80 seconds, rejected the five bad views and held every Liberty view
of the derivative to the block within 2 ps: largest -1.21 ps (function and shift, SS,
``cons3_data[211]``), -0.94 ps (function, TT, ``cons3_data[14]``), -0.65 ps (function and shift,
FF, ``cons3_data[494]``). Each view is written in a session of its own with one corner loaded,
so the fast view holds the fast corner's clock-to-output. The pictures runs/kvg_compact_placed.png
and runs/kvg_compact_routed.png are those that ``make compact-picture`` drew in this run. They
differ from the working folder's earlier drawings in about 0.2% of their pixels.

What was not run
----------------

The DRC deck ran on its default draw of windows for each layout. No top-level flat timing was run
with the views. The grade's and the fix's hand-off views were not written again beyond those that
the abstract comparison needs.
