Release run
===========

Release 1.0 is commit 0838c48, tagged ``v1.0``. It holds the figures that sign-off run 6 recorded
in runs/signoff.csv, and its layout is that of run 6, since no stage's input changed between them.

The release run was made from a clean clone of 0838c48, with ``build/`` linked to an empty folder
and an empty ``HOME``, in this order::

    make signoff SIGNOFF_FLAGS=--release
    make handoff
    make handoff-check-fails handoff-compare
    make picture picture-routed

``make signoff`` rebuilt every stage from synthesis to GDS, ran the sign-off command at the release
bars (25 minutes at 8 cores) and then our own checks and reports. Every step ended with exit 0. The
verdict, with the record check that a release adds::

    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS kvg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared every recorded figure with this run's and found them equal (setup
+56.0 ps, hold +1.6 ps, 7,714.7 um2 of cells, 144.3 mW, 13,955 bench cycles). Our own checks on the
same layout::

    16 passed, 0 failed                     (scan shift, every chain of the routed netlist)
    34 passed, 0 failed                     (reset check, RTL)
    34 passed, 0 failed                     (reset check, synthesized netlist)
    11 passed, 0 failed                     (floorplan check, placed)
    10 passed, 0 failed                     (floorplan check, routed)
    159 buses in the design, 159 rows in the table, 159 rows checked, 0 failed
    hold buffers: 741
    hold compare: the flow reads -0.09 to +3.51 ps against sign-off at its 20 worst fast-corner ends

The path report agreed with sign-off's worst slack in all six analyses (0.03 to 0.16 ps apart). The
hand-off views were written and read back (``hand-off views in build/kvg/handoff: all present and
read back``), the read-back check rejected its three bad views (a LEF cut in half, a LEF without its
VDD pin and an SDC that sources a file), and the Liberty comparison gave the figures in the
integration notes. The two pictures in runs/ are the ones that run drew.

Further draws
-------------

The sign-off command samples DRC windows and mutants. On the same layout (that of run 6) the DRC
check also ran on two more draws of windows, ``--only drc --seed 2`` and ``--seed 3``, each with its
own ``--out``; both passed (``PASS drc 3 of 3 items passed``). Every draw checks 116 of the die's 578
windows of 10 um. From the windows' centres, the default draw and the two others cover 197 different
windows, since each pair of draws shares about 60; three windows of each draw hold no shapes on the
layer used to place them and are left out of that count.

The mutants ran on one more draw, ``--only mutants --seed 2``, with the testbench of commit 67fa269,
which release 1.0 holds unchanged. All modules: 29 of 30 caught
(96.7%, 2 more proved equivalent); control: 19 of 20 (95%, 2 proved equivalent). The default draw of
the release run caught 30 of 30 and 19 of 20. The survivors and their reasons are in the testbench
description (section Mutants).

What was not run
----------------

The DRC deck has not run on all 578 windows, only on the three draws above. No top-level flat
timing with the hand-off views was run.
