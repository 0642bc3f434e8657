Hold repair at its cause
========================

The layout of sign-off run 4 carried 5,237 hold buffers (cells named ``hold*``), 2,129 from the tree
stage's repair and 3,108 from the repair on global routes, about a tenth of the routed cells. The
earlier record of that layout counted 4,439 from the tool's messages, which leave out the buffers
that setup repair adds for hold.

We classified every buffer by the end it serves and by that end's hold slack at the fast corner just
before the repair that added it (``make hold-report``, ``flow/hold_report.tcl``). Each stage now writes
its ends within 20 ps of a miss before it repairs, so the buffers trace back to their cause. The
classes are: scan shift (Q to SI of the next flop of a chain), macro input, input port path (the
driver ahead of the buffers is a port buffer), output port path, and other register paths. The
same placement (commit 3dc300a and before) was used throughout, so only the tree, routing and ECO
stages changed.

Causes
------

*Padding.* The layout tool's hold repair also pads ends that already meet the margin. At the route
stage 64 ends missed, and the repair put in 3,079 buffers; at the tree stage 1,062 ends took 2,111.
About 3,500 buffers sat on ends that met the stage's margin (5 ps at the tree, 3 ps on global routes)
before repair, among them 1,787 on the consumer data outputs, whose hold slack was 8 ps or more. The
tool's hooks now turn the padding off (``tools/pnr_hooks.tcl``).

*Margins.* Each stage kept its own margin, 5 and 3 ps. The flow now keeps one, 2 ps. At sign-off's
20 worst fast-corner hold ends of run 4, sign-off read 0.0 to 3.9 ps less slack than the flow's
extraction (``make hold-compare``), the most on paths from input ports, so the margin stays within
that difference. With the padding off, the repair on global routes leaves a few
ends short once the wires are extracted (-3.5 ps on the layout of run 6), so a new ECO stage
(``flow/eco.tcl``) repairs the last misses on the extracted wires and routes them. On that layout it
added 8 hold buffers and lifted the flow's extracted hold from -3.53 to +2.11 ps, with 27 new cells
in all counting the fill laid around them.

*Scan hops between clock leaves.* Chains were stitched by location before the tree, so 4,926 of the
11,780 hops joined flops of two different leaves, and each such hop saw their skew. After the tree,
each chain is now reordered so that the flops of one leaf that lie within 40 positions of each other
follow each other at their mean position on the chain (``scan_leaf_order`` in ``flow/scan.tcl``),
which leaves 2,169 such hops. The first version grouped a leaf's flops along the whole chain (1,540
hops left), but it ran hops back across the band: sign-off run 5 on that layout (commit 3dc300a)
passed with 747 hold buffers, but the wire grew from 710,042 to 806,085 um, and the clock routes
around it spread the registers' arrivals at the slow corner to 72 ps and the port register skew to
35.2 ps of the 41.7 ps allowed. With the window the wire is 707,564 um and the port skew 30.8 ps.

*AXI inputs.* The read data's hold budget counts from the mean clock arrival of the port registers,
and the fill input registers were clocked up to 27 ps after it at the fast corner, behind clock gates
that the tree tapped deep. Every bit missed hold by about 25 ps before repair and took two buffers.
The tree stage now feeds each of those four gates from further up the tree until its registers are no
later than the mean of all registers (two steps, 3 to 13 ps of lead at the slow corner). One buffer a
bit remains (about 15 ps short), and it can't be removed by more lead: a trial that led the input
registers by 24 to 39 ps at the slow corner cut this class to 268 but moved the misses to the paths
from those registers to the fill stations (508 buffers in the register class, 902 in all), and it
came within 3 ps of sign-off's port skew limit of 41.7 ps.

*Macro inputs.* The designed macro clock lead already covers the macros' 50 ps hold. Its 77 buffers
were all padding or came from ends that the tree's repair left 0 to 10 ps short; none remain.

Hold buffers by class
---------------------

Run 4 is the fourth sign-off run (commit 46228b7), run 6 the sixth (commit cc6bc2a), both whole
runs of the sign-off command on a clean rebuild; the buffer counts come from ``make hold-report`` on
each layout. The slack bins are those before the repair that added each buffer, at the fast corner.

====================  ======  ======  ==============================================
class                 run 4   run 6   before repair, run 6
====================  ======  ======  ==============================================
scan shift (Q to SI)  1,541   159     22 below -10 ps, 69 at -10 to 0, 68 at or above 0
input port path       1,021   512     413 below -10 ps, 99 at -10 to 0
output port path      1,789   0
macro input           77      0
other register path   809     70      1 below -10 ps, 53 at -10 to 0, 16 at or above 0
all                   5,237   741     tree stage 644, global routes 89, ECO 8
====================  ======  ======  ==============================================

Ends at or above 0 still take buffers where they stand under the 2 ps margin, and 18 more where the
same buffer serves another end that missed.

Figures of the sign-off runs
----------------------------

==========================================  ============  ============
figure                                      run 4         run 6
==========================================  ============  ============
hold buffers                                5,237         741
cells, fill and taps aside (sign-off)       51,140        46,545
standard-cell area (sign-off)               7,974 um2     7,715 um2
power on the workload (TT)                  144.9 mW      144.3 mW
wire                                        710,042 um    707,564 um
setup slack at SS, function                 +47.8 ps      +56.0 ps
setup slack at SS, shift                    +106.4 ps     +327.0 ps
hold slack at FF, function                  +3.7 ps       +1.6 ps
hold slack at FF, shift                     +3.7 ps       +1.6 ps
clock skew at registers (sign-off)          43.3 ps       54.7 ps
port register skew (limit 41.7 ps)          19.9 ps       30.8 ps
==========================================  ============  ============

The power and every macro path are estimates, since the SRAM views are typical only. Hold now
keeps 1.6 ps at sign-off against the flow's 2 ps margin, so the flow reads that end 2.4 ps higher
than sign-off does, inside the 3.5 ps that ``make hold-compare`` found at sign-off's 20 worst
fast-corner ends of run 6 (flow minus sign-off from -0.1 to +3.5 ps, the most on a path from
``scan_in[4]``). The port register skew grew with the lead of the fill input registers and stays
inside the limit. The shift setup figure changed its worst path: in run 4 it was the reset
recovery of ``rst_n``, in run 6 it is a crossing under its 800 ps bound.

What was not checked
--------------------

Each stage's slack before repair comes from that stage's own estimates (placement parasitics at the
tree, global routes on the route stage, extraction for the ECO), not from sign-off. The buffers of a
stage are found by name in the next stage's DEF, so a buffer that a later repair removed and put
back under the same name would count once, under the earlier stage.
