Row height and port 3 trials (compact derivative)
=================================================

The derivative's die is fixed at 315.36 x 157.68 um, so the only free choices of its floorplan are
the height of the macro row and where port 3's crossbar and station registers go. With the row at
the rule of release 1.2 the north strip is 33.72 um tall, and the plan feared that its cut at slice
3's west edge, where the east-bound bits of ports 2 and 3 from slices 0 to 2 pass, would overflow
once port 3 was held north. So we placed the derivative's first netlist (41,317 cells from synthesis,
``LOOKAHEAD`` 6, spares in) with the row at 0, 1 and 2 steps of 2.16 um below the rule, with and
without port 3 held north, and routed each placement globally with ``flow/route_trial.tcl`` (25%
reserve on every layer, ideal clocks). Everything else is the derivative's settings of commit
8701f38.

Results
-------

"Edges over reserve" counts the gcell edges whose demand exceeds the reserved capacity, as the
global router reports them. No trial went over the real track count anywhere. "Port 3 south" counts
port 3's crossbar and station registers placed south of the row, whose bits cross the row twice.

===========  =============  ============  ======  ======  =========  ===========  ========  ============
Trial        Row (y, um)    Port 3        Cells   SLVT    Setup,     Edges over   Setup,    Port 3
                                                          placed     reserve      global    south
                                                                                  route
===========  =============  ============  ======  ======  =========  ===========  ========  ============
rule         37.80          free          48,751  5.8%    +51.8 ps   374          +24.1 ps  203
1 step       35.64          free          48,844  6.8%    +39.0 ps   421          -4.1 ps   0
2 steps      33.48          free          53,718  22.3%   +22.5 ps   404          +15.6 ps  0
1 step       35.64          held north    none    none    stopped    none         none      none
2 steps      33.48          held north    none    none    stopped    none         none      none
===========  =============  ============  ======  ======  =========  ===========  ========  ============

The congestion report of the trial at the rule lists 244 congested gcells: 117 in the north strip
(100 of them east of x = 200 um), 35 in the east column, 60 in the south strip and 32 beside the
row. One and two steps lower it lists 267 and 260, with 121 and 127 in the north strip. So the cut
that the plan feared holds, and the north strip stays far below release 1.0's 847 gcell edges over
75% of their tracks.

Both runs that held port 3 north stopped in global placement (GPL-0301), with the rest of the core
asked for 111% and 126% of its rows. The region that holds port 3 closes the whole north strip to
every other cell, so
the crossbar, stations, read registers and port bands of ports 0 to 2 had only the south strip and
the column left, and placement stopped before it began. These two runs also had a reversed box in
the column (the column is narrower than the port band on this die), which is fixed in commit
1ca60ad. It did not cause the stop.

Lowering the row by a step removes the second crossing with no region at all. The placer then keeps
all of port 3 in the north strip, because the station registers of slices 1 and 2, which sat just
south of the row at the rule, find room north of it. The cost falls on the scheduler: the south
strip loses 2.16 um, and the worst paths move from the window (+24.1 ps at global route) to the slot
tags and the step slot (-4.1 ps). Two steps lower the placer buys the slack back with SLVT, 22.3% of
the cells against the 25% limit, and 10% more cells.

.. figure:: kvg_compact_trial_row1.png

   Placement of the trial one step lower (``flow/picture_units.tcl`` on its place.def, cut to 32
   colors). Port 3's crossbar and stations (cyan) stay north of the row, and the south strip holds
   the scheduler alone.

The two free trials that placed were taken through the whole flow at 8 threads:

==============================  ====================  ====================
Figure                          Row at the rule       Row 1 step lower
==============================  ====================  ====================
setup after the routed ECO      +42.8 ps              +33.2 ps
hold after the routed ECO       +4.06 ps              +4.02 ps
detailed route violations       0                     0
routed floorplan check          15 passed             14 passed, 1 failed
==============================  ====================  ====================

The failed check one step lower is the spare reach. ``control.slot_table.tags[48]`` landed 43.5 um
from the nearest group centre, beyond the 40 um that every control register must keep, since the
spare plan places its groups by the strips' heights and the scheduler spread further north and east
when its strip got lower.

Decision
--------

The derivative keeps the row at the rule of release 1.2 (``row_steps_south`` 0) and free placement,
so port 3 still crosses the row twice, with 203 of its 1,024 crossbar and station registers south
of the row (station slices 1 to 3 and 10 crossbar registers). Removing the second crossing is
allowed by the congestion map one step lower, but that layout broke the spare reach of the plan and
had 9.6 ps less setup slack, and two steps lower took the SLVT share close to its limit. The
layout at the rule routes with no overflow, meets every floorplan target and keeps the most slack.

What was not tried
------------------

A region for port 3 alone that leaves the north strip open to other cells cannot be made with this
placer, which closes every region to the cells outside it. Moving the south station registers north
after global placement and fixing them there was not tried. The spare plan was not moved to suit the
lower row, because the derivative keeps the spare plan of release 1.2.
