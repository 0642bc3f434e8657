Crossbar strip trial
====================

The placed picture of the sign-off layout shows about 120 of port 3's crossbar and station registers
of slices 0 to 2 in the south strip, although the specification's floorplan puts the crossbar and the
stations in the north strip. Port 3 then crosses the macro row twice, from the crossbar down to the
station and from the station back up along the east column, 84 um each way with no repeater. The bus
plan gives those hops +234 ps and more of setup slack, so the crossing is legal, but it is not the
plan.

We tried to hold the layout to the plan. The floorplan stage put the 4,096 crossbar and station
registers of all four ports into one inclusive region over the north strip, between the read
registers and the north port band, and the flow was run from the floorplan on commit 3dc300a
(``make gds`` into a folder of its own).

The first attempt also gave the region the east column. The legalizer then could not place the port 3
output registers, which already sit in the east port band, since a register that two regions cover
has nowhere it may go::

    [ERROR DPL-0036] Detailed placement failed.

With the region kept clear of the port bands, placement finished, but the north strip (about 27 um
between the read registers and the north band) was too full for the crossbar and the stations
together:

============================  ===============  ================
figure after placement        free placement   crossbar strip
============================  ===============  ================
cells                         47,683           50,890
standard-cell area            7,400 um2        7,864 um2
utilization                   56.3%            57.2%
SLVT cells                    4.2%             16.1%
worst setup slack (ideal)     +43.9 ps         -3.8 ps
============================  ===============  ================

The paths that failed were not the crossbar's but the scheduler's (``control.window.words`` and
``control.lookahead.step_slot``), whose cells were pushed aside as repair grew the crossbar's. The run
was stopped at placement and the region was taken out again. The free placement stays, with port 3's
crossing of the row, and the specification now says that the placer may put a station of port 2 or 3
on either side of the row.
