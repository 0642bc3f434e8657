First release run attempt of release 3.0
=========================================

The first release run of the compact derivative was made from a clean clone of commit 5ebf552 beside
the folder that holds the locked limits, with those limits copied in first (``rsync -rl --exclude
pending``, which changed no file's content), ``build/`` linked to an empty folder and an empty
``HOME``, by ``make signoff SIGNOFF_FLAGS=--release`` from 06:09 UTC. It did not complete, and
release 3.0 is not yet made.

What it showed
--------------

Every layout was built again from synthesis, and every final DEF came out byte for byte as in the
working folder: release 1.0 89ca8fad, release 1.1 fd9cbe48, the spare database b63f0eac, the fix
af03f245, the 1300 MHz grade 9777a67b and the compact derivative ab4b7f48, the layout of run 13.
The six layouts took 14 minutes, the derivative's built beside the chain's.

Ten minutes into the first pair of sign-offs, with release 1.0, release 1.1 and the grade signing
off at once, the kernel ran out of memory and killed the sign-off of release 1.0 (its main process
held 6.4 GB). Release 1.1 and the grade went on to their verdicts at the release bars::

    SIGNOFF PASS kvg-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS kvg-1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The chain stopped at the failed pair, so the spare database and the fix were not signed off. The
derivative's lane went on with the grade's checks and the derivative's sign-off at the release bars,
and ended at 08:46 with exit 0::

    SIGNOFF PASS kvg-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check found its figures equal to those of run 13 (25 of 25 items), so setup +57.6 ps,
hold +0.73 ps, 10.18 mV of drop and 147.8 mW stand on a clean clone too. Every one of our own checks
on the derivative passed in that lane: the placed and routed floorplan checks (16 and 15 passed),
the scan shift (16 chains), the four-state reset on the RTL and the routed netlist (34 passed each),
the hold comparison (+0.13 to +4.72 ps, as in run 13), the worst path report and the routed bus plan
check (159 of 159). The grade's own checks passed as in the release run of release 2.0. The comparison of the grade's
abstract with release 1.2's comes after both lanes and did not run. The lane
took 157 minutes, the grade's sign-off and checks first and the derivative's sign-off (75 minutes)
and checks after them.

Cause and fix
-------------

The release run of release 2.0 had the same three sign-offs at once and left 2 GB of the machine's
47 GB free at its worst moment, so the margin was already thin. This time nothing else ran beside
them at 06:28 (the derivative's layout had finished at 06:15), so three sign-offs at once are not
safe on this machine. A single sign-off, the derivative's, with a CI run beside it peaked at 18 GB
used. The next release run must keep to two sign-offs at once with room to spare, or lower each
one's parallel jobs, and the estimate of its length goes up accordingly. The commit
after this attempt also builds the derivative's layout before the grade's sign-off, so that no
layout session ever runs beside three sign-offs.
