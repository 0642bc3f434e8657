Reset-domain crossing fix of release 3.1
========================================

Release 3.0 left four reset-domain cases open (specification, section Reset-domain crossings):
the error report and the counter copies under ``rst_n`` alone (design review E4 and D1), BASE under
``presetn`` alone at the end of a drain (D3), and a report cut by ``presetn`` in the ``pclk`` cycle
after its capture (D4). Release 3.1 fixes them with ``eco/rtl_3_1.patch`` on the RTL of release 3.0,
made in metal only on the routed database of the compact derivative (``make compact-eco-layout``,
``flow/crossing_eco.tcl``), level ``kvg-compact-eco``.

Crossing check
--------------

Our own crossing check (``make reset-crossing``, ``make reset-crossing-fails``) was written from the
specification before the layout was touched. On the RTL of release 3.0 it fails in each of the four
cases, and on the RTL of release 3.1 it passes, at ``pclk`` 10 and 12.5 ns::

    release 3.0
    case report_rst_n FAIL: 6 of 399 rounds at pclk 10.0 ns, 7 of 415 rounds at pclk 12.5 ns
        first round 253 at 53156.468 ns: held report (event_sync.held_flags, held_overflow,
        held_index) changed at 53156.457 ns, 11 ps before the pclk edge that captures it
    case count_rst_n FAIL: 7 of 399 rounds at pclk 10.0 ns, 7 of 415 rounds at pclk 12.5 ns
        held totals (count_sync.held_tiles_fetched, held_hits) changed 12 ps before the pclk edge
        that captures it
    case base_presetn FAIL: 150 of 240 rounds at pclk 10.0 ns, 150 of 240 rounds at pclk 12.5 ns
        BASE (apb.base) changed at 3153.457 ns, 0 ps after the clk edge that captures it
    case report_presetn FAIL: 10 of 50 rounds at pclk 10.0 ns, 10 of 50 rounds at pclk 12.5 ns
        report sent at 19091.153 ns ... in flight when presetn fell never reached STATUS
    case base_power_up PASS: 2 rounds
    reset crossing: 1 passed, 4 failed

    release 3.1
    reset crossing: 5 passed, 0 failed

The check takes about 16 s on each RTL. The sign-off bench's new rounds (``eco/tb_3_1.patch``)
fail release 3.0 on D3 and D4 at the ports, for example::

    BENCH FAIL apb_reset, presetn after pclk edge 3 from the mark, the report of tile 0f44 captured
    at edge 3: STATUS error bits 000 and ERROR_INDEX 0000, expected 006 and 0f44
    BENCH FAIL AR for page 0000c11, which no outstanding or later step needs

and pass on release 3.1. E4 and D1 show no bad outcome at the ports in a zero-delay simulation (a
cleared copy reads as an absent report or a total of 0), so only the crossing check's capture
windows catch them.

What changed in the netlist
---------------------------

Every gate was found by query from the registers it serves, and the script stops where the netlist
is not as it expects. Nine spares were taken and two pins tied to a spare group's constants:

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - Crossing
     - Change
     - Spares
   * - Error report, held set
     - The 24 held bits' OAI22 gates held on the buffered OR of "not send" and the core reset, a
       net that the pending set shares. Their A1 pins move to a new buffer of "not send" alone.
       Their load term's OR takes the reset's OR3 on one input, which the request also uses, so that
       input is tied low
     - BUFx4, tie low
   * - Counter copy
     - The acknowledge's next state, buffered, also loads the 64 held totals. Its buffer now takes
       (request and settled) and the reset. The hold term's OA21 takes NAND(request and settled,
       reset) in place of the request, and its reset pin is tied high
     - NOR2, AND2, NAND2, tie high
   * - Error report acknowledge
     - The capture AND takes (not acknowledge and not event_valid), and the acknowledge's next state
       takes the request and (acknowledge or event_valid)
     - AND2, NOR2
   * - BASE
     - A spare flop on the nearest ungated ``pclk`` leaf (``clknet_leaf_7_pclk``) keeps the
       active-high APB reset for one edge (``apb.reset_seen``). The BASE select's B pins take its AND
       with the reset, and the write term takes the reset's inverse. The flop joins chain 15 behind
       ``apb.base[0]``
     - SDFHx1, NOR2, AND2
   * - Total
     - nine spares (spare groups 4, 11 and 12), 566 left, no cell added, removed, moved or resized
     - 9

The script then locks every cell, routes the changed nets incrementally and compares every cell's
master and place with the start: no change of the base layers. The router wired 9 new nets and
changed 24 (pins moved, the two tie nets, the ``pclk`` leaf, the chain and a few mended
neighbours), which sign-off counts as ``nets_rerouted`` 33. The outline and every pin equal release
3.0's, in the routed DEF (``make compact-eco-pins-routed``, 2,809 checks) and in the hand-off LEF
(the comparison that ``make compact-eco-pins`` runs, 2,811 checks).

Changed ends, before and after
------------------------------

The worst setup at SS and hold at FF of each group of changed ends, on the flow's extraction,
before the fix (``make compact-eco-ends-before``, on the derivative) and after it (the ECO's own
report). The hold margin of the changed ends is 5 ps:

.. list-table::
   :header-rows: 1
   :widths: 40 8 15 15 15 15

   * - Ends
     - Count
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``event_sync.held_flags``, ``held_overflow``, ``held_index``
     - 24
     - +347.7
     - +428.6
     - +23.3
     - +23.3
   * - ``count_sync.held_tiles_fetched``, ``held_hits``
     - 64
     - +288.1
     - +321.1
     - +33.6
     - +33.6
   * - ``count_sync.acknowledge``
     - 1
     - +330.3
     - +412.8
     - +70.2
     - +101.4
   * - ``event_sync.acknowledge``, ``event_valid``
     - 2
     - +9,476
     - +9,476
     - +42.1
     - +55.8
   * - ``event_sync.event_flags``, ``event_overflow``, ``event_index``
     - 24
     - +654.3
     - +654.2
     - +39.3
     - +39.3
   * - ``apb.base``
     - 28
     - +5,111
     - +5,111
     - +50.4
     - +50.4
   * - the new flop's D and SI
     - 2
     - untimed (tied)
     - +9,414
     - untimed
     - +24.8
   * - ``apb.ready`` SI, the scan input behind the new flop
     - 1
     - +9,844
     - +9,852
     - +29.3
     - +16.6

The held sets gain setup because the reset term left their cones. The worst hold of the block,
+0.7 ps at sign-off, is a path of the derivative that the fix did not touch.

A second make started while one was checking the same input record overwrote that record with a
partial one, so the fix ran again; its DEF came out byte for byte the same (sha256 087b492a).

Sign-off
--------

Run 14 (``make compact-eco-signoff-run`` on the layout of 08ec113, before the bench patch was done)
passed every check but ``record``, which had no row yet::

    SIGNOFF FAIL kvg-compact-eco (not signed off): 29 passed; failed: record; not applicable:
    antenna, rebuilt, levels, faults

Its mutant draw left a survivor in the changed logic, ``'!acknowledge' stuck at 1`` in the capture,
which takes a report at a second edge. The bench's clear trials (a write-one clear one to three
edges after STATUS took the report) were added for it. Run 15 (``SIGNOFF_FLAGS=--record``, the same
layout, the bench of 94e73b8) gave::

    PASS  frozen       8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 107 (control): kvg_window.sv:48: '2'(w) == kept + 2'd1' stuck at 1
    PASS  goals        17 of 17 items passed
    SIGNOFF PASS kvg-compact-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +58.1 ps at SS (shift +164.1), hold +0.74 ps at FF, 10.18 mV of drop, 147.8 mW, 49,182
placed cells, ``nets_rerouted`` 33 and no cell added, removed, resized or moved. Its 23 figures are
the row ``kvg-compact-eco`` of runs/signoff.csv. The twelve bench runs simulate in 6.1 s together.
The only survivor is the window's ``kept + 1``, which survives at every level.

Our own checks on the layout: scan shift 16 of 16 chains (chain 15 now 185 flops), the four-state
reset check 34 of 34 on the patched RTL and on the netlist, the routed floorplan with spares 15 of
15, the pins against release 3.0, and 16 of 16 mutants of the changed logic caught (12 by the bench,
``copy_reset_added``, ``held_reset_added``, ``copy_load_unsettled`` and
``copy_acknowledge_unsettled`` by the crossing check, the last once it asserted that the
acknowledge stays low until edge 67), with the comment-only mutant reported as a survivor. The hold comparison finds the flow's
extraction +0.13 to +4.77 ps above sign-off at sign-off's 20 worst fast-corner ends, the path
report agrees with sign-off within 0.16 ps in every mode and corner, and the bus plan of release 3.1
holds 159 of 159 rows. The
hand-off views agree with the block within 1.21 ps at SS and 0.65 ps at FF, in both modes.

What was not run
----------------

The release run of the seven layouts on a clean clone. The reset-assertion races that the review
found in the fix (design review D5 to D8) have no test, because an RTL simulation resets every flop
at the same instant; the fix leaves them open.
