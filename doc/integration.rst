Isthmus-KVG integration notes
=============================

Isthmus-KVG is placed 32 times on the chip, once beside each HBM3E channel's router, with the
attention sequencer on its west side and the four query-tile matrix arrays to the north and east.
These notes say what the chip around one instance must provide. The pins, registers and timing are
specified in the interface specification, and the floorplan in the specification, section Floorplan.


Pins
----

The pin positions follow the data flow inside the block, so that each 128-bit slice of a beat enters
and leaves next to the macros that hold it. The exact positions come from the LEF that make builds,
and the spans below are those of the current outline, which is to be fixed at RTL freeze from the
first synthesis and the pin-access trial.

The slot macros form one row across the middle of the core in eight units of about 39.5 um. Slice s
(bits 128s+127 to 128s of every beat) is held by units 2s and 2s+1, counted from the west, so slice s
spans about 79 um starting 79s um from the core's west edge, which lies 2.16 um inside the die's.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Pins, west to east or south to north
   * - North
     - Above slice s: ``cons0_data`` and ``cons1_data`` bits 128s+127 to 128s, so the order is slice 0,
       1, 2, 3 from the west and ports 0 and 1 share each slice's span. The pin placer orders the 256
       pins inside a span. ``cons0_valid``, ``cons0_last``, ``cons0_error``, ``cons0_credit`` and
       the same four of port 1 sit within 10 um of the centre
   * - East
     - Port 3 (all its pins, credit included) in the lower half, port 2 in the upper half
   * - South
     - ``m_axi_rdata`` bits 128s+127 to 128s under slice s. The AR channel, ``m_axi_rvalid``,
       ``m_axi_rlast``, ``m_axi_rresp``, ``m_axi_rready``, ``clk`` and ``rst_n`` within 30 um of
       the centre
   * - West
     - From the south: the index stream below the macro row, ``scan_en``, ``scan_in`` and
       ``scan_out`` beside the row, then ``pclk``, ``presetn`` and the APB above it

Each array's port therefore arrives at the block in four groups of 128 data bits, one per slice, and
the array side should keep the same slice grouping on its own edge. The north ports' wires must cross
no other slice's span, and the east ports take their halves of the east edge in full.

Signal pins are on M4 and M6 on the east and west edges and on M5 and M7 on the north and south
edges. The block uses M1 to M7 for signals and M8 and M9 for power.


Resets and credits
------------------

The sequencer, the router's AXI port and the arrays' port logic must take ``rst_n`` together with the
block. The block drops every valid and ready output at once when ``rst_n`` falls, which breaks any
transfer in flight: an AR held by ``m_axi_arvalid``, a burst being returned, a tile being delivered.
With a shared reset all sides forget those transfers together, and a burst in flight is not delivered
after the reset.

The block counts credits from the third rising edge of ``clk`` after ``rst_n`` rises. An array must
send its first credit no earlier than 16 ``clk`` cycles after its own reset release. That covers a
skew of a few cycles between the array's release and the block's and the uncertainty of both
synchronizers, so no credit is lost and no port stalls for want of one. Each array sends one pulse
for each free tile buffer, and never has more than 31 credits outstanding.

``presetn`` resets only the APB side. It may be shared with the APB bridge or driven on its own, and
the core goes on running through it.

``rst_n`` may be a pulse of any width. The APB side is not reset by ``rst_n`` and can still answer
an error report that the reset cut short, so after each core reset the core takes no acknowledge for
64 ``clk`` cycles. That wait assumes ``pclk`` at 80 MHz or faster. Up to release 1.1 ``rst_n`` had to
stay low for at least 5 ``pclk`` cycles.

In releases 1.2, 2.0 and 3.0 one reset asserted without the other can break four crossings between
the clocks (specification, section Reset-domain crossings). The chip avoids them as follows:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Rule
   * - An error report cut by ``rst_n`` alone (design review, E4)
     - Assert ``presetn`` together with ``rst_n``, or accept that STATUS and ERROR_INDEX can take a
       mix of one report's bits and zeros. The arrays still see the marked tile as ``consN_error``
   * - A counter copy taken across ``rst_n`` alone (D1)
     - Assert ``presetn`` together with ``rst_n``, or accept that one copy of TILES_FETCHED or HITS
       can be a value that the core never held. The next copy is right
   * - BASE cleared by ``presetn`` alone at the end of a drain (D3)
     - Assert ``presetn`` together with ``rst_n``, or write CTRL with 0 and wait until STATUS.busy
       reads 0 before ``presetn`` is asserted alone
   * - An error report cut by ``presetn`` alone in the ``pclk`` cycle after its capture (D4)
     - As for D3. Once the core is idle no tile can be marked, but a stray beat or a credit overflow
       can still raise a report, which ``presetn`` can lose in the same way

With both resets together the APB side is in reset before the core's reset can disturb a capture,
and it clears STATUS, ERROR_INDEX and the copies anyway. Release 3.1 needs none of these rules.


AXI4
----

The block is an AXI4 read master that uses only the AR and R channels and drives only
``m_axi_arvalid`` and ``m_axi_araddr``. The router must tie the other AR fields:

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Field
     - Value
     - Reason
   * - ARID
     - one fixed ID
     - bursts must return in AR order, which the block relies on
   * - ARLEN
     - 63
     - 64 beats, one 4 KB tile
   * - ARSIZE
     - 64 bytes
     - a full 512-bit beat
   * - ARBURST
     - INCR
     -

RID is not used, so the router must return the bursts in the order of their ARs. ``m_axi_rready`` is
high whenever the block is out of reset, so the router never sees back-pressure on R. Every AR is for
a 4 KB aligned tile, so no burst crosses a 4 KB boundary.


Power
-----

The block's grid assumes the chip's microbumps are 16 um pads on a 40 um grid over the block, VDD
and VSS alternating, and its static drop analysis places the supply sources under those pads. The
block's 2.5% limit per rail runs from the bumps down to its cells, so the drop in the package and
bumps belongs to the chip's budget. If the chip's bump plan differs, the block's drop must be analysed
again. The block draws about 180 mW at 1.2 GHz under a sustained workload, about 260 mA per rail at
0.7 V.


Software
--------

The registers are on a 32-bit APB port in the ``pclk`` domain, and accesses never wait on the core.
To start the block:

1. Write BASE with bits 39 to 12 of the address of tile 0.
2. Write CTRL with 1. The block opens ``idx_ready`` once it is enabled, and the sequencer can stream.

To change the base, write CTRL with 0, write BASE and write CTRL with 1. The block fetches and delivers
every index it has already taken from the old base before it captures the new one, so no polling is
needed. A write of BASE while CTRL.enable is 1 is refused with PSLVERR.

A tile that has been fetched stays resident and keeps taking hits. After software rewrites a tile in
memory, it must clear the enable, wait until STATUS.busy reads 0, and set the enable again before the
sequencer sends that index again. Re-entering the enabled state clears every tag. Without that
sequence the block can deliver the old copy of the tile, and nothing reports it.

After an error, STATUS shows which kinds occurred and ERROR_INDEX holds the index of the first tile
marked since STATUS bits 1 to 3 were last all 0. Writing 1 to a status bit clears it, and software
should clear bits 1 to 3 together once it has read ERROR_INDEX, so that the next fault is recorded.
The arrays also see the error directly, as ``consN_error`` on the last beat of the marked tile.
TILES_FETCHED and HITS are copies of the core's totals, at most 40 ``pclk`` cycles old.


Scan test
---------

The block has 16 scan chains, 15 on ``clk`` and chain 15 on ``pclk``, and ``scan_en`` drives every
scan flop's SE pin and the test enable of every clock gate. Sign-off's shift mode times shift and
capture with both clocks at 10 ns, in phase, so the tester or test controller must drive ``clk`` and
``pclk`` with the same waveform. ``scan_en`` and the scan inputs must reach the pins within 2 ns of
the test clock edge, and ``scan_en`` must hold its value for the hold time from the mean clock
arrival of each domain. A capture cycle must pulse ``clk`` or ``pclk``, not both: the paths between
the two domains are timed for setup at the test clock, but not for hold, since they cross through
synchronizers and handshakes that have no common edge in function.


Hand-off views
--------------

``make handoff`` writes the views of the routed block into ``build/kvg/handoff/`` and then reads them
back in a fresh session. It first brings the routed block up to date, which reruns only the stages
whose inputs changed. None of the views is kept in the repository. ``make fix-handoff`` writes those
of release 1.2, the metal-only fix on the spare database, into ``build/kvg_fix/handoff/`` in the same
way, and ``make eco-handoff`` those of release 1.1 into ``build/kvg_eco/handoff/``. Every view comes from ``flow/handoff.tcl``, in a session for each corner (``CORNER``), one for
each mode (``MODE``), one for each Liberty view (``MODE`` and ``CORNER``) and the read-back session
(``HANDOFF_CHECK``).

.. list-table::
   :header-rows: 1
   :widths: 24 22 24 30

   * - File
     - Corner and conditions
     - Built by ``make handoff`` in ``flow/handoff.tcl``
     - Checked by
   * - ``kvg.gds``
     - all
     - slow corner session, a copy of the routed GDS merged with the cells and macros
     - read back: present. It is the GDS that sign-off judged
   * - ``kvg.v``
     - all
     - slow corner session, a copy of the routed netlist with the scan chains, without fillers and
       decaps
     - read back: links, and every object that the SDC files name is found in it
   * - ``kvg.lef``
     - all
     - slow corner session (``write_abstract_lef``)
     - read back: parses, lists the 2,807 signal pins of the Liberty views, and VDD and VSS have an
       M9 shape under each of their bump pads
   * - ``kvg_func.sdc``, ``kvg_shift.sdc``
     - function and scan shift mode, timed at SS
     - mode session
     - read back: SDC commands alone, and every object found in ``kvg.v``
   * - ``kvg_slow.spef``, ``kvg_typical.spef``, ``kvg_fast.spef``
     - SS, TT and FF
     - corner session (``write_spef``)
     - read back: present
   * - ``kvg_func_slow.lib``
     - function mode, SS, 0.63 V, 100 C
     - view session (``write_timing_model``, then derated)
     - read back: parses with the pins of the LEF and states its derates. Compared with the block
       by ``make handoff-compare`` in ``flow/handoff_compare.tcl``
   * - ``kvg_func_typical.lib``
     - function mode, TT, 0.70 V, 25 C
     - view session
     - as ``kvg_func_slow.lib``
   * - ``kvg_func_fast.lib``
     - function mode, FF, 0.77 V, 0 C
     - view session
     - as ``kvg_func_slow.lib``
   * - ``kvg_shift_slow.lib``, ``kvg_shift_fast.lib``
     - scan shift mode, SS and FF
     - view session
     - as ``kvg_func_slow.lib``

The conditions are those of the kit's standard cell library that each corner reads (its process
corner and its nominal voltage and temperature). The SRAM and register file macros have a typical
view only, and every corner reads that one, so every arc of the slow and fast views whose path runs
through a macro is an estimate. The kit has one set of extraction rules, so the three SPEF files hold
the same parasitics. ``make handoff-check-fails`` shows that the read-back check rejects a LEF cut in
half, a LEF without its VDD pin, an SDC that sources a file, a Liberty view cut in half and a Liberty
view without its derates.

Supply pins
~~~~~~~~~~~

The routed database has no supply terminals, so the slow session gives the abstract a VDD pin (USE
POWER) and a VSS pin (USE GROUND) in its own copy of the block, before the LEF is written. Each pin
has one port for each of the rail's 16 bump pads (see Power), made of the parts of the rail's 2 um M9
straps that lie under the pad, two or three straps a pad. These are the straps that carry the feed
points of the block's drop analysis, and the session stops if a feed point falls outside them. The
rest of the M8 and M9 mesh is an obstruction in the LEF.

Constraints
~~~~~~~~~~~

Each mode's SDC holds that mode's constraints as sign-off reads them, written back out after the
slow SPEF has been read. It therefore stands alone: plain SDC commands in ps and fF, as its
``set_units`` line states, propagated clocks, the driving cells and loads, and port budgets given
with ``-reference_pin`` against the clock pin of the register whose clock arrival is nearest the mean.
That register differs from the one sign-off picks from its own extraction, but their arrivals differ
by less than 3 ps at SS.

Timing models
~~~~~~~~~~~~~

Each mode has one Liberty view a corner, and each view carries the block's 5% OCV. A top reads it as
a plain library with no derate on the block. At SS in the function mode, for example::

   read_liberty -corner slow kvg_func_slow.lib

Every view holds the cell ``kvg``, so each view must go into a corner or scene of its own. Read into
the same one, the cell takes its delays from the last view read.

A top that derates its own cells and wires must hold the block's cell at 1.0, or the block's OCV is
counted twice (about 30 ps on the latest outputs at SS)::

   set_timing_derate -early 0.95
   set_timing_derate -late 1.05
   set_timing_derate -early -cell_delay 1.0 [get_lib_cells kvg_func_slow/kvg]
   set_timing_derate -late -cell_delay 1.0 [get_lib_cells kvg_func_slow/kvg]

The timing model keeps the mode's derates in its setup and hold checks but writes its delay arcs
without them. It writes every clock-to-output arc as two timing groups, the latest delays in one and
the earliest in the other (the group with an ``sdf_cond``). The view session therefore scales the
``cell_rise`` and ``cell_fall`` tables of the late group by 1.05 and those of the early group by
0.95, the mode's global derates as its written SDC states them, and leaves the transitions, the checks
and the clock tree paths as written. The library's ``comment`` names the two factors, and the
read-back check rejects a view without it. A timer takes
the larger of two parallel arcs for setup and the smaller for hold, as both the layout tool's timer and
OpenSTA do with these views, so one file per mode and corner serves setup and hold alike. We did not
split each corner into a late view and an early view read with ``-max`` and ``-min``. The pair would
give the same figures, but either file read on its own would be optimistic for one of the two checks.
The session stops if an arc lacks its late or its early group.

Each Liberty view is written in a session with only its own corner loaded, because with several
corners loaded the fast view would get the slow clock-to-output delays. The views are written from a
copy of the mode's constraints without the ``set_driving_cell`` lines, since a driving cell on ``clk``
would add its delay (about 25 ps) to every arc. Exceptions that name a ``-to`` point (the bounds on
the clock crossings) are left out of the views, so a view can be tighter than the block. Bits 11 to 0
of ``m_axi_araddr`` are tied low, since every tile is 4 KB aligned, and bits 1 and 0 of
``apb_paddr`` and 31 to 28 of ``apb_pwdata`` are not read, so these ports have no arcs. The function
mode holds ``scan_en`` at 0, so it has no arcs in the function views. The shift mode leaves it free,
because a scan test switches it between shift and capture with both clocks at 10 ns, so the shift
views give it setup and hold arcs against ``clk`` and ``pclk``.

The shift views are written at SS and FF only, the corners at which sign-off times every mode. Shift
setup is checked at SS against the 10 ns period, and shift hold is worst at FF. TT would add nothing
for the top. The shift views hold the arcs of the function views, because the kit's scan flops check
both D and SI whatever the level of SE, and in addition the setup and hold of ``scan_en`` (5,572
checks per corner against 5,570 in release 3.1's views). A top still reads
the view of the mode it times, so that a later change to either mode's constraints reaches it.

``make handoff-compare`` checks every view against the block. For each view it times the routed block
with the corner's SPEF and, separately, the view as the only cell of an empty top. Both take the
mode's hand-off constraints without uncertainty or drivers, with every port at zero delay from its own
clock, so each slack gives one arc value: setup and hold at the inputs, latest and earliest
clock-to-output at the outputs. Of the 5,610 values on 2,805 ports, 5,570 are timed on both sides and
40 on neither. The block keeps its derates. The view is timed once as written and once as a top with
its own OCV reads it, under the mode's global derates with the view's cell at 1.0. The comparison
fails if a value is timed on one side only, or if view and block differ by more than 2 ps either way
in either pass. That bound leaves room for the interpolation in the view's tables, which stays under
1 ps. The reports (``build/kvg/handoff/compare/kvg_MODE_CORNER.rpt``) list every port and the largest
differences. The largest differences, view minus block, on the views of release 1.2, which ``make
fix-handoff`` wrote from the layout of the metal-only fix, as written (a top with its own OCV and the
view's cell at 1.0 read the same, and the views of release 1.1 gave the same figures):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - View
     - Outputs, latest
     - Outputs, earliest
     - Inputs, setup and hold
   * - ``kvg_func_slow.lib``
     - +0.84 ps (``m_axi_araddr[19]``)
     - -0.94 ps (``cons3_data[145]``)
     - +0.08 / +0.01 ps
   * - ``kvg_func_typical.lib``
     - +0.55 ps (``cons1_data[265]``)
     - -0.59 ps (``cons3_data[57]``)
     - +0.05 / -0.01 ps
   * - ``kvg_func_fast.lib``
     - +0.54 ps (``scan_out[0]``)
     - -0.56 ps (``cons3_data[57]``)
     - +0.08 / +0.00 ps
   * - ``kvg_shift_slow.lib``
     - +0.84 ps (``m_axi_araddr[19]``)
     - -0.94 ps (``cons3_data[145]``)
     - +0.08 / +0.01 ps
   * - ``kvg_shift_fast.lib``
     - +0.54 ps (``scan_out[0]``)
     - -0.56 ps (``cons3_data[57]``)
     - +0.08 / +0.00 ps

The reset inputs are left out of that table and of the 2 ps bound. In the block, ``rst_n`` and
``presetn`` are bounded by ``set_max_delay -ignore_clock_latency``, while the view holds a recovery
check against the clock with the tree's latency folded in, so under the same bound the view reads 146
to 239 ps (``rst_n``) and 92 to 143 ps (``presetn``) looser than the block. At the top these two ports
should be timed by the view's own checks. The views have not yet been used in a top, and flat timing
of the block inside a top has not been run.

Input hold
~~~~~~~~~~

Sign-off times every input with a ``BUFx4_ASAP7_75t_L`` driving the pin and a minimum input delay
of 0 from the block's mean clock arrival, and the hand-off SDC files state the same port model. Two
scan inputs need that driver to meet hold. ``scan_in[1]`` and ``scan_in[14]`` reach the first flop
of their chains through one buffer and about 100 um of wire, and with the driver they meet hold by
only 3.5 and 6.7 ps at FF. The view sessions take the drivers off, as the views are written, and
there the two ends miss: on the layout of release 1.2 the shift session at FF reads -4.42 ps at
``port0.output_slice0.q[35]`` (chain 14) and -3.23 ps at ``fill.station_slice0.q[11]`` (chain 1),
and nothing else fails. The function session at FF reads the same, because the kit's scan flops
check SI whatever the level of ``scan_en``. Without a driver the data edge has no delay of its own
(6.7 ps for ``scan_in[14]``) and an ideal transition, which speeds its wire and buffer by another 4
ps. On the layout of release 1.1 we also timed the ports with an ideal data edge and ``clk`` driven by
a ``BUFx4``: the scan ends then miss by up to 5.6 ps at FF and 7.2 ps at SS, and the index stream
inputs, which keep 1 to 2 ps with the driver, by up to 1.3 ps.

The top must therefore hold these inputs after the block's mean clock arrival for at least the times
below, in both modes, counted with an ideal edge at the pin. A ``BUFx4`` or a weaker cell that
launches at the mean arrival meets them too, since that is sign-off's port model.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Ports
     - Minimum input delay for hold
   * - ``scan_in[0]`` to ``scan_in[15]``
     - 8 ps
   * - ``idx_valid``, ``idx_data``
     - 2 ps

With these bounds every case above passes, with at least 0.4 ps to spare (release 1.1, the layout
tool at FF and SS and OpenSTA on sign-off's extraction at FF and SS). A bound of 6 ps on ``scan_in``
would leave -1.2 ps at SS. The Liberty views hold the hold check of every input as a table over the
two transitions, and at an ideal edge they give the block's figures, so a top that times with them
sees a miss. With a real driver in the top they can read up to 4 ps better than the block at
``scan_in[14]``, because the view shows the port's wire as a plain 15.7 fF load, so the top should
keep the bounds above even where its own timing with the views passes.

Spare cells
~~~~~~~~~~~

From release 1.2 the layout holds 23 groups of spare cells (specification, section Spare cells), and
the hand-off netlist holds them too, with their inputs on the groups' tie cells and their outputs
open. A top flow must keep them. ``make spare-layout`` writes the list of every spare, with its
name, type, group, group centre and place in um, to ``build/kvg_spare/spares.tsv``. The fix of
release 1.2 took 35 of them, listed in ``build/kvg_fix/spares_used.tsv``, and the other 540 are free
for a later change in the metal layers.


1300 MHz grade
--------------

Release 2.0 adds a 1300 MHz grade of the block for chips on 10.4 Gb/s channels. It has the function,
registers and testbench figures of release 1.2 and drops into the same place on the chip: the die
(334.80 x 167.40 um), every pin's place, layer, shape and order, the supply pins under the same bump
pads and the port budgets in picoseconds are those of release 1.2, and ``make grade-pins`` compares
the grade's abstract with that of release 1.2 pin by pin. A chip floorplan built from either
abstract takes either grade. The hand-off views of the grade are built by ``make grade-handoff`` in
``build/kvg_1300/handoff`` under the same names as those of release 1.2, and the grade's bus plan is
a document of its own (Bus plan of the 1300 MHz grade).

What differs between the grades:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.2
     - 1300 MHz grade
   * - ``clk`` period at SS
     - 833.3 ps
     - 769.2 ps
   * - Bound on crossings and on ``rst_n`` and ``presetn`` (``set_max_delay``)
     - 800 ps
     - 750 ps
   * - Constraint files
     - ``constraints/kvg_func.sdc``, ``kvg_shift.sdc``
     - ``constraints/kvg_1300_func.sdc``, ``kvg_1300_shift.sdc``
   * - Slowest ``pclk`` for the settle count after a core reset
     - 80 MHz
     - 86 MHz (85.3 MHz is the edge)
   * - Memory read latency that keeps one tile every 64 cycles
     - about 790 ns
     - about 731 ns
   * - Spare cells
     - 575 spares placed after routing, list in ``build/kvg_spare/spares.tsv``
     - the same 23 groups placed with the design, list in ``build/kvg_1300/spares.tsv``, all free
   * - SRAM power estimate in sign-off
     - 4.5 and 1.5 mW a macro
     - 4.875 and 1.625 mW a macro

The settle count and the memory latency are counted in core cycles, so their limits in time shrink
with the period (specification, section 1300 MHz grade). The required ``pclk`` of 100 MHz keeps
6.9 ns of margin on the settle count. Both limits are tested on the grade's RTL: the event crossing's
unit bench meets the settle count's rule at 86 MHz (and release 1.2 at 80 MHz) and misses it on the
grade at 80 MHz, and the workload keeps one tile every 64 cycles up to 955 cycles of memory latency,
734.6 ns at the grade's period (``make grade-pclk-limit`` and ``make grade-memory-latency``; run
record grade_1300_time_limits). The input hold bounds of the section Input hold are those
measured on release 1.2 and were not measured again on the grade; the grade's sign-off meets hold
with the same port model (a ``BUFx4_ASAP7_75t_L`` at each input).

Compact derivative
------------------

Release 3.0 is a compact derivative of the block for chips that reserve a smaller slot for each
instance. It has the function, registers, clocks, port budgets and testbench figures of release 1.2
in a die of 315.36 x 157.68 um (49,726 um2, 11.3% less than 56,045 um2). It is a new hand-off with
its own abstract, so a chip floorplan that takes it must be built from its LEF
(``build/kvg_compact/handoff/kvg.lef``, written by ``make compact-handoff`` with the other views under
the same names as those of release 1.2). Its bus plan is a document of its own (Bus plan of the
compact derivative).

Every pin keeps the edge, layer, shape and order that it has in release 1.2. The macro row and the
slices stand at the same x as before, so the north and south pins keep their x, and the north pins
move down with the top edge. On the east and west edges the pins keep their spacing and move along
the edge by whole 0.384 um steps, so that every pin stays on every second M4 or M6 track:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Pins
     - Release 1.2 (um)
     - Compact derivative (um)
   * - north edge (ports 0 and 1)
     - y = 167.40, x as in release 1.2
     - y = 157.68, x unchanged
   * - south edge (AXI, ``clk``, ``rst_n``)
     - y = 0
     - unchanged
   * - east edge, port 2
     - x = 334.80, y 83.71 to 153.14
     - x = 315.36, y unchanged
   * - east edge, port 3
     - x = 334.80, y 17.18 to 83.64
     - x = 315.36, y 11.81 to 78.26 (5.376 um lower)
   * - west edge (index stream, scan, APB, ``pclk``, ``presetn``)
     - y 19.07 to 165.34
     - y 9.09 to 155.35 (9.984 um lower)

The table of every pin is ``compact/pins.tcl``, written by ``make compact-pin-plan`` from the pin
table of release 1.2, and the floorplan check holds the placed and routed derivative to it. The
supply pins are the M9 straps under the chip's 16 um bumps on the 40 um grid centred on this die,
16 bumps a rail as on the die of release 1.2 (``signoff/kvg_compact_power_sources.toml``). The
constraint files are ``constraints/kvg_compact_func.sdc`` and ``kvg_compact_shift.sdc``, which take
those of release 1.2 unchanged.


Release 3.1
-----------

Release 3.1 is the compact derivative with the reset-domain crossing fix (specification, section
Reset-domain crossings), made in metal only on the routed layout of release 3.0. Its handshakes also
hold when a reset reaches their flops at two successive clock edges. The outline, every
pin, the supply pins and the LEF are those of release 3.0, so a chip floorplan built for release 3.0
takes release 3.1 unchanged. Registers, clocks, port budgets and constraint files are also those of
release 3.0. A core reset no longer mixes a report or a counter copy, a report cut by ``presetn``
after its capture is reported after the release, an entry into the enabled state during
``presetn`` takes BASE as written, and BASE reads 0 after every ``presetn`` (interface
specification, section Resets). ``pclk`` must still run
at 80 MHz or faster. The sign-off level is ``kvg-compact-eco``, and the layout is built in
``build/kvg_compact_eco``.
