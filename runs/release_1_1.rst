Release run of release 1.1
==========================

Release 1.1 is commit f4062a7. Its layout is the ECO of run 8 on the routed database of release
1.0, and the figures it holds are those that run 8 recorded in runs/signoff.csv (rows ``kvg-eco``).
Clones of main carry no tags, so the README's table of releases names the commit.

The run was made from a clean clone of f4062a7, with ``build/`` linked to an empty folder and an
empty ``HOME``, in this order::

    make signoff SIGNOFF_FLAGS=--release
    make eco-handoff
    make eco-picture
    make picture
    make picture-routed BUILD_DIR=build/kvg_eco

``make signoff`` rebuilt release 1.0 from synthesis to GDS and ran its sign-off at the release bars,
then our own checks on it. It then patched and synthesized the copy of the RTL, made the ECO on the
new database, and ran the ECO's sign-off at the release bars and our own checks on the ECO layout.
The whole command took 56 minutes at 8 cores, and every step ended with exit 0. The verdicts::

    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS kvg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  frozen       7 of 7 items passed
    PASS  goals        16 of 16 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS kvg-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both record checks found this run's figures equal to the recorded ones: setup +56.0 and +55.9 ps,
hold +1.6 ps, 7,714.7 and 7,720.4 um2 of cells, 144.3 mW, 13,955 bench cycles. The ECO again added
146 cells, removed 55, moved none and rerouted 362 nets.

Our own checks on release 1.0::

    16 passed, 0 failed                     (scan shift)
    34 passed, 0 failed                     (reset check, RTL)
    34 passed, 0 failed                     (reset check, synthesized netlist)
    11 passed, 0 failed                     (floorplan check, placed)
    10 passed, 0 failed                     (floorplan check, routed)
    flow - sign-off over 20 ends: -0.09 to +3.51 ps   (hold compare)

and on the ECO layout of release 1.1::

    16 passed, 0 failed                     (scan shift)
    34 passed, 0 failed                     (reset check, patched RTL)
    34 passed, 0 failed                     (reset check, ECO synthesis)
    10 passed, 0 failed                     (floorplan check, routed)
    flow - sign-off over 20 ends: -0.09 to +2.44 ps   (hold compare)
    159 buses in the design, 159 rows in the table, 159 rows checked, 0 failed
    17 of 17 mutants caught, 0 not
    mutant check reports the comment-only mutant as a survivor

``make eco-handoff`` wrote the views of the ECO layout and read them back (``hand-off views in
build/kvg_eco/handoff: all present and read back``), the read-back check rejected its five bad views
(a LEF cut in half, a LEF without its VDD pin, an SDC that sources a file, a Liberty view cut in half
and one without its derates), and every Liberty view held to the block within 2 ps::

    func slow: 5570 checks compared on 2805 ports, 40 untimed on both sides, 0 timed on one side only, 0 differences beyond 2.0 ps
    largest func slow     view overall                -0.94 (view output earliest at cons3_data[145])

The other four views gave -0.59 ps (function, TT), -0.56 ps (function, FF), -0.94 ps (shift, SS)
and -0.56 ps (shift, FF), as in the integration notes.

The pictures in runs/ (``kvg_placed.png``, ``kvg_routed.png`` and ``kvg_eco_cells.png``) are the
ones this run drew. The placed picture is that of release 1.0's placement, which the ECO keeps, and
the routed one is the ECO layout.

What was not run
----------------

The DRC deck ran on the default draw of 116 of the 578 windows for each layout. No further draws of
windows or mutants were made on the ECO layout, and no top-level flat timing was run with the views.
