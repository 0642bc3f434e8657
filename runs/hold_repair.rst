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
that difference. With the padding off, the repair on global routes left the extracted hold at
-0.3 ps, so a new ECO stage (``flow/eco.tcl``) repairs the last misses on the extracted wires and
routes them: it added 5 hold buffers and 7 other cells, and took the flow's hold from -0.29 to
+2.16 ps.

*Scan hops between clock leaves.* Chains were stitched by location before the tree, so 4,926 of the
11,780 hops joined flops of two different leaves, and each such hop saw their skew. After the tree,
each chain is now reordered so that the flops of one leaf follow each other at their mean position
on the chain (``scan_leaf_order`` in ``flow/scan.tcl``), which leaves 1,540 such hops.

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

====================  ==========  ==========  ==============================================
class                 run 4       run 5       before repair, run 5
====================  ==========  ==========  ==============================================
scan shift (Q to SI)  1,541       128         60 below -10 ps, 50 at -10 to 0, 18 at or above 0
input port path       1,021       513         413 below -10 ps, 100 at -10 to 0
output port path      1,789       4           4 at 0 to 2 ps
macro input           77          0
other register path   809         102         1 below -10 ps, 71 at -10 to 0, 30 at or above 0
all                   5,237       747
====================  ==========  ==========  ==============================================

Ends at or above 0 still take buffers where they stand under the 2 ps margin, and a few (7) where
the same buffer serves another end that missed.
