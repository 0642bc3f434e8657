Channel width trial
===================

The slot macros stand in one row of eight units, each an R180 macro and an MX
macro facing a channel that carries the pin escapes of both. Each channel faces
2 x 267 signal pins at 0.288 um pitch on M4. Before fixing the channel width we
placed the first synthesized netlist (39,514 cells, ``LOOKAHEAD`` 4) at three
widths and routed the whole placed design globally on M2 to M7 with a 25%
capacity reserve on every layer.

The outline does not follow the channel. The core area comes from 56%
utilization, and at every width tried the row fits inside the 330.48 um core
width, so a narrower channel only widens the east column that holds the port 2
and port 3 registers.

Results
-------

The edges counted are gcell edges whose demand exceeds the reserved capacity.
None of them exceeded the real track count at any width.

========  =========  ===========  ===========  ==================  ===========  =========  ===================
channel   row        east column  utilization  edges over reserve  in channels  at mouths  WNS placed / routed
========  =========  ===========  ===========  ==================  ===========  =========  ===================
3.024 um  291.71 um  38.77 um     55.9%        232                 9            10         +31 / +5 ps
4.320 um  302.08 um  28.40 um     55.9%        902                 17           38         +27 / -18 ps
6.048 um  315.90 um  14.58 um     56.0%        216                 0            9          +19 / -7 ps
========  =========  ===========  ===========  ==================  ===========  =========  ===================

The congestion in and around the channels stays small at every width and does
not rise as the channel narrows. The macro pins leave the channel on M4 and
climb to M5, which runs free over the macros, so the escapes do not need the
channel's width. Most of the counted edges lie elsewhere, in the north strip east
of x = 200 um, where the ports 0 to 2 buses run east. The spread between the
three runs comes from placement, not from the channel.

Decision
--------

The narrowest channel that routed without overflow was 3.024 um. We set the
channel to 4.32 um, one step wider, because the trial stops at global routing
and detailed pin access on 534 pins a channel is not yet proven. The core stays
at 330.48 x 163.08 um, the die at 334.80 x 167.40 um (2:1), utilization is
55.9% on the placed scan netlist, and the east column is 28.4 um wide.

What was not checked
--------------------

Detailed routing was not run, so pin access in the channels and the channel
mouths is unproven. The netlist was the first synthesis. The trial is run by
``flow/route_trial.tcl`` after the placement stage, with the channel width
overridden through ``KVG_CHANNEL_WIDTH``.
