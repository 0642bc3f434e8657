First-fault ECO (release 1.1)
=============================

Release 1.1 changes what ERROR_INDEX names. In release 1.0 every report with a tile flag loaded it,
and the core's pending report kept its last marked tile, so after a burst with SLVERR (tile A) and a
later burst with an early RLAST (tile B) STATUS showed both kinds and ERROR_INDEX showed B. The
first fault, which usually explains the others, was lost. Now ERROR_INDEX holds the first tile
marked while STATUS bits 1 to 3 were all 0 (interface specification, section Error reports).

The change was made as a functional ECO on the routed database of release 1.0 (layout of cc6bc2a).
The RTL, testbench, constraints and layout scripts of release 1.0 stay as they are, and ``make gds``
still rebuilds that database: with the ECO's files added, it rebuilt from the floorplan to a
``final.def`` byte for byte equal to that of the release run, at 8 threads and at 4.

How the ECO is made
-------------------

``eco/rtl.patch`` changes two load conditions, one in the core and one on the APB side, and
``eco/tb.patch`` brings the testbench's reference model to the new rule and adds the run
``first_fault``. make applies both to a copy in ``build/kvg_eco/src`` and synthesizes the copy with
the script and constraints of release 1.0.

``flow/eco_cones.py`` then compares the two synthesized netlists end by end. Synthesis restructures
logic that did not change, so a structural comparison flagged 4,580 of the 16,637 ends. The script
therefore simulates both netlists bit-parallel from the same 4,096 random values at the registers,
macros and ports, and an end changed when its values differ. That gave exactly the 32 registers of
the two indices (``apb.error_index`` and ``event_sync.pending_index``), whose new cones hold 137
gates. The sign-off equivalence check of the ECO netlist against the patched RTL covers the ends
that random values could not tell apart.

``flow/functional_eco.tcl`` works on ``build/kvg/final.odb``:

1. locks every placed cell but the fill;
2. creates the 137 gates and their nets, connected at the boundary to the routed database's
   register outputs and, for ports, to the net behind the port buffer (or behind the buffer's
   inverter pair, where repair made one);
3. reconnects the 32 register inputs and removes the gates that then drive nothing (55);
4. repairs slew and load on the new nets with every base cell held (``dont_touch``), which added
   9 buffers;
5. places the new cells and routes the changed nets (globally and in detail) in the layout tool's
   edit session, then lays the fill again and writes the database, the DEF and the netlist;
6. times the 32 changed ends on extracted wires and fails if one misses setup or the ECO's hold
   margin of 5 ps.

The whole stage takes about 30 seconds.

Plan and bounds
---------------

The bounds in ``signoff/kvg_eco.toml`` were set from the plan before the first sign-off run: at most
500 cells added, 450 removed, 100 moved and 400 nets rerouted. They allowed for the fill, which the
flow's own trial had seen change around the new cells, in case sign-off counted it. It does not:
sign-off's figures count logic cells alone.

Trial runs
----------

The first trial ran every check but the function group (the testbench patch was not ready), and was
stopped once these three had failed::

    fail listed: 1 frozen.except names that match no change: FILLER_*
    fail slew/func/SS: 17 pins over; worst eco__050336_/B 0.3407 ns (at most 0.32)
    fail port_buffers: 16 ports meet logic with no buffer or pad between: apb_paddr[10], ...

Sign-off does not count fill as placed cells, so the fill pattern was taken out of the except list.
The slew misses were all on one net, the load enable of ERROR_INDEX, which an ``AND5x1`` drove into
17 loads. Synthesis sizes without wires and the release-1.0 flow had repaired that net itself, so
the ECO now runs ``repair_design`` on the new nets with a 15% slew and load margin, with the base
held. The new APB write decode had been connected to the port nets themselves, ahead of the port
buffers, and is now connected behind them.

A trial of ``repair_timing -setup`` on the new cells alone, aimed at 50 ps, was dropped: with the
base held it still buffered base nets (451 buffers, 10 ends) and gained nothing at the worst end.

The second trial, with these fixes, passed every check it ran (23 passed). Only ``goals`` (the bench
figures were missing without the function group) and ``record`` (no row yet) were left.

Recorded run (run 8)
--------------------

Run 8 was the whole sign-off of the ECO with ``--record`` (``make eco-signoff
SIGNOFF_FLAGS=--record``), on the layout of commit a7fcf31, then our own checks on the ECO layout.

It passed, and the record check was not applicable since the run wrote the record::

    PASS  frozen       7 of 7 items passed, 181 s
    PASS  equiv        6 of 6 items passed, 253 s
    PASS  rtl          6 of 6 items passed, 219 s
    PASS  bench        16 of 16 items passed, 249 s
    PASS  goals        16 of 16 items passed, 0 s
    SIGNOFF PASS kvg-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Our own checks on the ECO layout::

    16 passed, 0 failed                     (scan shift, every chain of the ECO netlist)
    34 passed, 0 failed                     (reset check, patched RTL)
    34 passed, 0 failed                     (reset check, ECO synthesis)
    10 passed, 0 failed                     (floorplan check, routed)
    flow - sign-off over 20 ends: -0.09 to +2.44 ps   (hold compare)

The bus plan's routed check failed on 2 of its 159 rows, since the table was still that of release
1.0::

    FAIL: port0.output_slice0 to cons0_data[127:0] (north): slack +199.4 ps, sign-off +209.56 ps
    FAIL: port1.output_slice0 to cons1_data[127:0] (north): slack +210 ps, sign-off +220.12 ps

Sign-off refers each port budget to the register whose clock arrival lies nearest the mean. The
new wires near the clock nets moved the arrivals by fractions of a picosecond, and the reference
went from ``fill.station_slice0.q[37]`` to ``port0.station_slice0.q[3]``, which shifts the slack of
those two buses by 10 ps. No clock net was rerouted (the DEFs of both layouts hold the same wiring
for every clock net). The table was then generated from run 8 (``make eco-bus-plan``), and the
check passed on all 159 rows.

Before and after, release 1.0 from the release run of 0838c48 and release 1.1 from run 8:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1 (run 8)
   * - Setup at SS, function / shift (ps)
     - +56.0 / +327.0
     - +55.9 / +327.1
   * - Hold at FF, function / shift (ps)
     - +1.6 / +1.6
     - +1.6 / +1.6
   * - Cells, sign-off's count (fill and taps aside)
     - 46,545
     - 46,636
   * - Cells added, removed, resized, moved
     - n/a
     - 146, 55, 0, 0 (bounds 500, 450, none, 100)
   * - Nets rerouted
     - n/a
     - 362 (bound 400)
   * - Standard-cell area (um2)
     - 7,714.7
     - 7,720.4
   * - Wire (um)
     - 707,564
     - 711,652
   * - DRC (default draw of windows)
     - 0 violations
     - 0 violations
   * - Power on the workload (mW, estimate)
     - 144.28
     - 144.29
   * - Static IR drop (estimate)
     - 7.7 mV, 1.10%
     - 7.7 mV, 1.10%
   * - Clock skew at registers / port register skew (ps)
     - 54.7 / 30.8
     - 54.7 / 31.0
   * - Mutants, all modules / control (sign-off's draw)
     - 30 of 30 / 19 of 20
     - 30 of 30 / 19 of 20
   * - Coverage, lines / branches
     - 100% / 100%
     - 100% / 100%

Setup at SS and hold at FF are those of the base's own worst paths; the changed ends have more.
On the flow's extraction their worst setup is +40.7 ps at SS (``event_sync.pending_index[8]``,
through the copied enable) and their worst hold +30.5 ps at FF.

Hold margin
-----------

The flow's hold margin of 2 ps lies below the gap between the flow and sign-off at the worst
fast-corner ends. The ECO repairs no hold itself. Instead it holds each of its changed ends to a
margin of 5 ps on the flow's extraction, above the largest gap measured (3.9 ps, run 4), and fails
otherwise. ``make hold-compare`` on the ECO layout and run 8 measured the flow reading -0.09 to +2.44 ps more than sign-off at its 20 worst fast-corner ends, so 5 ps covers
the gap on the ECO's own layout too. The changed ends have 30.5 ps or more, and no hold buffer was
added. The block's worst hold (+1.6 ps at FF) is the base's, on a path the ECO does not touch.

Tests
-----

The new run ``first_fault`` fails on release 1.0 and passes on the patched RTL (testbench notes,
section Core reset against a report). It found a fault that both releases share: a ``rst_n`` pulse
of a few core cycles that cuts a report in flight can lose the first report after the release,
because the APB side, which ``rst_n`` does not reset, can still answer the cut report and the core
takes that answer as the acknowledge of its new one. Pulses of 5 ``pclk`` cycles or more never lost a
report (swept over delays of 0 to 129 core cycles), so the specification now requires ``rst_n`` low
for at least 5 ``pclk`` cycles, and the test holds long pulses to that and short ones to "reported or
lost". An RTL fix would need a counter in the core, which is new registers in the clock tree and the
scan chains, and was not made in this ECO.

The 17 mutants of the changed logic in ``tests/cases/eco_mutants/`` all fail the testbench
(``make eco-mutants``), and ``make eco-mutants-fails`` shows that the mutant check reports a
mutant that changes only a comment as a survivor.

Picture
-------

``kvg_eco_cells.png``, drawn by the release run, shows the 137 gates of the copied cones (red),
their nets (yellow) and the 32 rewired registers (cyan) on the routed layout. The 9 buffers that the
slew repair added on those nets are not marked. The cones sit beside their registers south of the macro row, and the
long yellow nets run to the APB port buffers at the west edge: the copied cones rebuild the APB
write decode from the port buffers, where the base has its own decode.

What was not done
-----------------

The copied cones do not reuse equal nets of the base, such as the base's own write decode, so the
ECO adds about 4.1 mm of wire (0.6%). A cone copy that matched equal nets would add fewer cells and
wires. The short-reset fault above stays in both releases, bounded by the specification's minimum
pulse width.
