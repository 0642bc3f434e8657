Port 3 north of the macro row (1300 MHz grade, trial)
=====================================================

In the first grade's layout, and again in the grade's first layout, the placer puts some of port 3's
crossbar and station registers south of the macro row. Port 3's pins lie on the east edge below the
middle, while the read registers that feed its crossbar sit in the north strip, so a beat that goes
north to south and back crosses the row twice. On the grade's layout of commit 9bf1d51, 41 station
registers of slices 0 to 2 and 18 crossbar registers of slice 2 lay south of the row. Those hops keep
over 170 ps at 769 ps, so the double crossing costs wire, not timing.

The trial held all 1,024 crossbar and station registers of port 3 in an inclusive region made of the
north strip and the east column between the row's east end and the port bands
(``port3_north`` in ``flow/floorplan.tcl``, committed in a6d0574 and set only for this run), so that port 3's data passes the
row's east end and never crosses it. Everything else was the grade's layout of commit 9bf1d51.

==========================  ==================  ==================
Figure                      Grade (no region)   Port 3 held north
==========================  ==================  ==================
placed cells                49,866              52,536
standard-cell area (um2)    7,588               8,183
SLVT share at placement     11.8%               22.4%
setup slack, placement      +37.6 ps            +26.4 ps
setup slack, clock tree     +21.7 ps            +12.1 ps
global route                no overflow         failed (congestion)
==========================  ==================  ==================

Global routing stopped with congestion that it could not remove. The 11,976 congested gcell edges
of its report lie in the south-east: 81% of them in x 200 to 320 um and y 0 to 80 um, where port 3's
512 station outputs come down the east column to their output registers at the lower east edge, past
the AXI and fill logic of slice 3 and the east ends of the strips. The region also drew 2,670 repair
buffers onto the long hops from the north strip, which doubled the SLVT share.

The region is not used: the grade keeps the first grade's placement freedom for port 3, with its
double crossing and the slack it keeps. Holding only the crossbar registers north, or giving the
east column to the stations of port 3 alone, were not tried.
