First runs of the 1300 MHz grade
================================

The grade's first layouts were made on commits 6f941da and 9bf1d51 with the layout scripts of
release 1.0 and the grade's settings, from synthesis of the RTL of release 1.2. Slacks are the flow's,
in ps, setup at SS and hold at FF, at a period of 769.2 ps.

A netlist without a clock
-------------------------

The first grade constraints sat in a folder of their own and sourced the shared
``kvg_common.sdc`` from the folder above. Synthesis reads an SDC file only from its own folder and
the sign-off helper's, so it warned that it could not read the common file and went on with no
clock at all (period 0 in its estimate, every operator built for area). The layout then had to make
up the whole difference by repair:

======================================  ==========  =========  ======  =======  =============
Run (grade settings)                    Stage       WNS        TNS ns  SLVT     Cells
======================================  ==========  =========  ======  =======  =============
pins placed anew                        placement   -68.2      -27.8   20.9%    49,856
same, higher repair effort and price    placement   -74.1      n/a     28.5%    53,711
of speed (stopped: SLVT over 25%)
pins from the release 1.2 table         placement   -44.1      -11.5   23.9%    51,191
same                                    clock tree  -61.8      -17.6
same (stopped: below the -40 ps floor)  global      -70.7
                                        route
======================================  ==========  =========  ======  =======  =============

At global route the misses were spread over the whole scheduler, not one loop::

    93  -73.2  control.window.words -> control.window.words
    21  -71.0  control.fetch.queue_head -> control.fetch.ar_page
    99  -71.0  control.slot_table.hit_slot_pending -> control.window.words
    52  -54.2  control.window.words -> control.slot_table.tags
   112  -50.4  control.window.words -> control.slot_table.fill_count

(ends, worst slack, start and end registers). The AR page path was the give-away: 780 ps of a
ripple-carry adder built of MAJ and full-adder cells, a class that keeps over 150 ps in release 1.2.
The first grade's netlist was synthesized at 833.3 ps with its clock, and the grade's at nothing.
Raising the repair effort only spent area and SLVT cells (28.5%, over the limit) for a worse slack,
which ruled out repair as the cure.

The grade's constraint files now stand beside ``kvg_common.sdc`` in ``constraints/`` as
``kvg_1300_*.sdc``, and the release 1.0 chain leaves them out of its input records.

Synthesized at the grade's period
---------------------------------

With its clock, synthesis's layout estimate puts the window path, its worst internal path, at
-22.0 ps (LVT only), where the first grade's netlist read -11.7 ps at 833 ps, so the grade's netlist
is about 54 ps faster there. Its area figure is 28,862 um2, against 28,448 um2 for the netlist
synthesized without a clock. The layout of commit 9bf1d51, with the
spare groups placed after timing-driven placement:

==================================  =========  ======  ======  =========================
Stage                               WNS        TNS     Hold    Note
==================================  =========  ======  ======  =========================
placement (ideal clocks)            +37.6      0               SLVT 11.8%, 49,866 cells
clock tree, after repair            +21.7      0       +2.27
global route, before repair         -5.3       -36.8   -11.48
global route, after repair          +23.8      0       +2.29   no overflow
routed and extracted (final)        +29.0      0       +2.22   0 DRC, 0 antenna
==================================  =========  ======  ======  =========================

The routed floorplan check passes all 12 items: SLVT 3,998 of 48,880 cells (8.2%), 23 spare groups
of 27 cells at their listed places, a group centre within 35.4 um of every control, event, crossing
and APB register and within 48.0 um of every register, 16 scan chains traced with the 92 unused
spare flops left off them. The pins equal those of the release 1.2 layout in the placed design
(2,809 of 2,809 checks of ``flow/compare_pins.py``), and the release 1.2 chain, rebuilt on the same
commit, gave its four final DEFs byte for byte.

The whole flow, synthesis to GDS, took about 15 minutes at 8 threads on this machine.
