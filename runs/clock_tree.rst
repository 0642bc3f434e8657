Clock trees and the macro clock lead
====================================

The ``clk`` tree is built from the pin at the south centre with BUFx12, BUFx8,
BUFx6f and BUFx4 cells, clock wires estimated as M5 and a skew bound of 20 ps.
Each of the 92 clock gates gets its own subtree. ``pclk`` gets a four-level tree
of 16 buffers over its 185 registers. On the placed design of 47,102 cells,
with the port buffers added, the builder reported::

    [INFO CTS-0099]  Sinks 11610
    [INFO CTS-0018]     Created 797 clock buffers.
    [INFO CTS-0102]  Path depth 8 - 9
    [INFO CTS-0901]  Latency 351.8 - 360.9 ps, skew 9.0 ps, largest slew at a register 40.1 ps, wire 19317 um
    [INFO CTS-0901]  Latency 155.7 - 157.4 ps, skew 1.7 ps, largest slew at a register 26.0 ps, wire 465 um

The APB registers were placed in the south-west, near the core logic they talk
to, so the ``pclk`` tree stands there and not in the north-west of the plan.

Every SRAM clock pin sits behind its own clock gate, and the builder balances
the gated branches against the registers. A plain tree therefore clocks the
macros together with their registers (leads of -5 to +5 ps), while the
specification asks for about 60 ps at the slow corner and 35 ps at the fast
one, to cover the macros' 50 ps hold and give the read path the same margin.
The lead of a macro is measured against the mean clock arrival of the
registers that drive its pins or take its outputs, found through up to six
levels of logic (273 or 274 registers for a slot macro, 147 and 148 for the
queue macros).

We tried three ways of getting it.

* A clock latency of -60 ps on the macro pins with the builder's
  ``-latency_as_skew``. The builder reached a lead of 56 ps at the slow corner
  and 37 ps at the fast one, but it did so by delaying all other registers: the
  tree grew from 848 to 2,095 buffers and 15 levels, and the clock gates, now
  tapped about 190 ps before their registers, missed their enable checks by up
  to 271 ps. We dropped it.
* Moving each macro's clock gate up the tree, one level per round, until the
  measured lead is within 10 ps below or 15 ps above the target, with a buffer
  just ahead of the gate where a level gives too much. The leads landed at 50
  to 74 ps, but the long wire from the upper level to the gate loaded the tree
  there, and the register spread at the slow corner grew from 15 to 40 ps (62
  ps once the port buffers came in).
* The same rounds, with the gate fed from the upper level through a buffer that
  stands at the driver of that level, so the long wire hangs on that buffer and
  not on the tree. This is the flow now: one such buffer for each of the 20
  macro clock pins, and BUFx4 trim buffers where a step overshoots. The rounds
  end by themselves, after six on the final run. With BUFx4 as the feeding
  buffer the clock gates of the queue macros saw edges of up to 202 ps at the
  slow corner on the routed layout (132 ps at the slot macros), so it is now a
  BUFx12 like the tree's own, which brings the worst to 82 ps.

==================================  ===============  =================  =========================
after the tree and repair           plain tree       gate moved up      gate fed through a buffer
==================================  ===============  =================  =========================
macro lead, slow corner             -5 to +3 ps      50 to 74 ps        50 to 73 ps
macro lead, fast corner             -5 to +5 ps      28 to 43 ps        26 to 43 ps
register clock spread, slow / fast  10.9 / 15.5 ps   39.7 / 34.5 ps     25.6 / 23.8 ps
hold buffers                        2,520            2,342              2,166
worst setup slack, slow             +46.5 ps         +35.8 ps           +34.3 ps
worst hold slack, fast              +5.1 ps          +5.0 ps            +5.6 ps
==================================  ===============  =================  =========================

The middle column was run before the port buffers were added, the other two
with all 653 of them, all on the same placed database. Slacks are on placement
estimates with propagated clocks, after the constraints were read again with
the tree marked as built and after setup and hold repair at both corners. The
lead saves about 350 hold buffers against the plain tree. The worst setup
slack comes out 12 ps lower, which was not traced to a path.

The rounds aim at the slow corner alone, and the fast corner follows at 26 to
43 ps around its 35 ps. A tree level and a trim buffer are each worth about
20 to 40 ps at the slow corner, so single macros stand up to 13 ps off the
target after the rounds.

On the routed and extracted layout the clock report gives::

    clock slow clk: insertion 249.3 to 393.9 ps at all clock pins, setup skew 187.5 ps, hold skew -131.5 ps
    registers slow clk: 11590 clock pins, 332.8 to 368.4 ps, mean 348.4 ps, spread 35.6 ps
    registers fast clk: 11590 clock pins, 196.8 to 220.2 ps, mean 207.7 ps, spread 23.4 ps

The timer's own skew counts the clock gates' pins, which the tree taps early
on purpose, so the spread over the register clock pins alone is the figure to
read. It grows by 10 ps at the slow corner from the estimates to the routed
wires. The macro leads on the extracted layout are 47.4 to 82.4 ps at the slow
corner and 27.6 to 49.2 ps at the fast one.

What was not run: no tree was tried with other buffer lists or skew bounds, and
the macro figures rest on the typical-only SRAM view with its 10% derate, so
they are estimates.
