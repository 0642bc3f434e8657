Release run of release 1.2
==========================

Release 1.2 is commit 545eee2. Its layouts are the spare database of run 9 on the routed database of
release 1.1, and the metal-only fix of run 10 on it; the figures it holds are those that runs 9 and 10
recorded in runs/signoff.csv (rows ``kvg-spare`` and ``kvg-fix``). Clones of main carry no tags, so
the README's table of releases names the commit.

The run was made from a clean clone of 545eee2, with ``build/`` linked to an empty folder and an
empty ``HOME``::

    make signoff SIGNOFF_FLAGS=--release
    make fix-handoff
    make fix-picture picture

``make signoff`` rebuilt release 1.0 from synthesis to GDS, release 1.1 on it and the spare database
on that, signed each off at the release bars and ran our own checks on each. The fix's layout
(``make fix-src fix-synth fix-gds``) and its hand-off views were made in the same clone while the
spare database was being signed off. The last command of the run's script,
``make picture-routed BUILD_DIR=build/kvg_fix``, then rebuilt release 1.0 from synthesis into the
fix's folder and overwrote the fix's layout while its sign-off had begun. That sign-off was stopped,
the fix's folder emptied, and the fix's part was run again in the same clone::

    make fix-signoff SIGNOFF_FLAGS=--release
    make fix-handoff
    make fix-picture
    make BUILD_DIR=build/kvg_fix -o build/kvg_fix/final.odb -o build/kvg_fix/final.def \
        -o build/kvg_fix/final.v -o build/kvg_fix/final.gds -o build/kvg_fix/synth.v picture-routed

The last line is what ``make fix-picture-routed`` (commit 36bb77a) now runs. The first part took
3 hours 10 minutes at 8 cores, each sign-off about 55 minutes; ``make fix-signoff`` took 72 minutes.
Every step ended with exit 0 but the routed bus check of the spare database, the listed miss, which
``make spare-checks`` goes on past. The verdicts::

    SIGNOFF PASS kvg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kvg-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS kvg-spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS kvg-fix: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each ran frozen (but the first), goals and record: the record check found each run's figures equal
to the recorded ones within its tolerance. Setup +56.0, +55.9, +55.9 and +55.9 ps, hold +1.6 ps on
each, 13,643 bench cycles. The power read 145.6 mW on each layout, against 144.3 mW in the records
of runs 6 to 10; the sign-off command on this machine is version 1.6d.

The final DEF of each layout is byte for byte that of the earlier builds (sha256 prefixes 89ca8fad
for release 1.0, fd9cbe48 for 1.1, b63f0eac for the spare database, af03f245 for the fix).

Our own checks::

    release 1.0     scan shift 16 passed, reset RTL 34 and netlist 34 passed, floorplan placed 11
                    and routed 10 passed, hold compare -0.09 to +3.51 ps
    release 1.1     scan shift 16, reset 34 and 34, routed floorplan 10 passed, hold compare
                    -0.09 to +2.44 ps, 17 of 17 mutants caught, the comment-only mutant reported
    spare database  scan shift 16, reset netlist 34, routed floorplan with spares 12 passed, the bad
                    spare list rejected, hold compare -0.09 to +2.48 ps; bus plan 159 rows, 2 failed
                    (the listed miss: cons0_data and cons1_data by 6.8 ps)
    fix             scan shift 16, reset RTL 34 and netlist 34, routed floorplan 12 passed, hold
                    compare -0.09 to +2.45 ps, bus plan 159 of 159, 18 of 18 mutants caught, the
                    comment-only mutant reported

``make fix-handoff`` wrote the views of the fix's layout and read them back (``hand-off views in
build/kvg_fix/handoff: all present and read back``), rejected its five bad views, and every Liberty
view held to the block within 2 ps: largest -0.94 ps (function and shift, SS, ``cons3_data[145]``),
-0.59 ps (function, TT), -0.56 ps (function and shift, FF).

The pictures in runs/ (``kvg_placed.png``, ``kvg_spares.png``, ``kvg_routed.png``) are those that this
run drew: the placement of release 1.0, which every later layout keeps, and the fix's layout.

What was not run
----------------

The DRC deck ran on the default draw of 116 of the 578 windows for each layout. No top-level flat
timing was run with the views. The release run of release 1.1 drew its routed picture with the same
``picture-routed BUILD_DIR=build/kvg_eco`` command, so that picture may show a rebuild of release
1.0 rather than its ECO; its log was not kept, and it was not drawn again.
