Power grid drop with estimated power
====================================

The grid has M1 and M2 rails on the rows, M5 straps of 0.12 um at 5.4 um pitch
across the rows and over the macros' M4 supply bars, and an M8/M9 mesh that
carries the current down through via stacks. M6 and M7 carry no straps. We
analysed the static drop of each rail before routing, with the power estimated
as follows.

- Each ``fakeram_256x128`` draws its Liberty power at the clock plus 4.5 mW, and
  each ``fakeregfile_64x64`` its Liberty power plus 1.5 mW. The kit's macro views
  are typical only, so these are estimates.
- The logic draws 80 mW, shared among the standard cells by area.
- Sources sit under 16 um pads on a 40 um grid centred on the die, VDD and VSS
  alternating like a chessboard. Each rail is fed at three points along each of
  its M9 straps under its own pads, the same points that
  ``flow/power_sources.tcl`` prints for the sign-off configuration.

The limit is 17.5 mV per rail (2.5% of 0.7 V). The analysis runs at the typical
corner through ``flow/ir_estimate.tcl`` on the placed design.

First grid and its fault
------------------------

The first grid had M8 and M9 straps of 1.6 um at 7.2 um pitch (44% cover each)
and gave the queue macros only the core's M5 straps. The worst drop was at the
odd queue macro: 28.2 mV on VDD and 33.9 mV on VSS. A ``fakeregfile_64x64`` has
a single M4 bar for each supply along its bottom edge, so its whole current of
about 12 mA (both clocks toggling every cycle) entered through the one or two
M5 straps that cross an 8.36 um bar. Both queue macros also sit in the south-west
corner, where the nearest pads of one rail are 40 um away.

Changes
-------

The first six rows ran on a generated netlist with the block's ports and macros
under their real names and ungated macro clocks (macros 142.4 mW, 222 mW in
all). The last row is the first synthesis, whose macro clocks are gated, at the
tool's default activity (macros 121.1 mW, 201 mW in all).

=================================================  ===========  ===========
grid                                               VDD worst    VSS worst
=================================================  ===========  ===========
first grid, pads on a grid from the die corner     28.2 mV      33.9 mV
own M5 straps on the queue macros, pads centred    13.9 mV      25.7 mV
queue macro straps widened to 0.312 um             12.6 mV      23.6 mV
M8 and M9 straps 2.0 um at 7.2 um (56% cover)      11.3 mV      18.4 mV
M8 and M9 straps 2.0 um at 6.0 um (67% cover)      8.4 mV       15.0 mV
M5 to M8 stacks cut to 4 rows of cuts              10.6 mV      15.8 mV
same grid, first synthesis placed                  9.0 mV       11.2 mV
=================================================  ===========  ===========

The queue macros' own straps are 0.12 um at 0.768 um in the second row and
0.312 um at 0.816 um from the third on.

The stacks from M5 to M8 first took the full 2 um width of an M8 strap, so their
M6 and M7 landings interrupted two thirds of the M6 tracks every 2.7 um. Cut to
four rows, they block a few tracks each and cost about 1 mV. M8 and M9 carry
only power, so their wide cover costs no signal track. The average drop on the
placed first synthesis is 4.0 mV on VDD and 4.2 mV on VSS.

What was not checked
--------------------

The drop comes from estimated power on an unrouted design. Sign-off's own power
(workload activity, extracted parasitics) and its drop have not been run.
