Short-reset fix in metal only: release 1.2
==========================================

Design review E2: a ``rst_n`` pulse of a few core cycles that cuts an error report in flight lets the
APB side answer the cut report after the core's release, and the core took that answer as the
acknowledge of its first new report, which was lost. Release 1.1 asked for ``rst_n`` low for at
least 5 ``pclk`` cycles. Release 1.2 removes that rule: ``eco/rtl_1_2.patch`` adds a seven-bit settle
count to ``kvg_event_sync``, and the core reads the acknowledge as high until its top bit is set, 64
cycles after the release. ``acknowledge_seen`` takes the place of the synchronized acknowledge
wherever the core used it, so in the netlist the fix is new logic in front of the loads of one
register output.

The change is made on the spare database in the metal layers alone. ``flow/spare_patch.py`` cuts the
cone of ``acknowledge_seen`` and of the count's next state out of the patched RTL with Yosys, with
register outputs as inputs (inverted, since the spare flops give only QN), and maps it with ABC onto
the spare gate types: 28 gates (10 NOR2, 6 NAND2, 6 INV, 3 AO21, 2 OA21, 1 AND2) and 7 flops.
``flow/metal_eco.tcl`` then locks every cell, fill included, takes the nearest free spare of each
type (flops first, then each gate near the cells it connects to), moves the 3 logic loads of the
acknowledge synchronizer's output to the new net, hangs the 7 flops from the nearest ungated leaf
of ``clk`` (``clknet_leaf_83_clk``), and puts them on scan chain 3 right behind the synchronizer's
last stage. It routes the changed nets in the layout tool's edit session, checks that no cell was
added, removed, moved or resized, and writes ``build/kvg_fix/spares_used.tsv`` and the new chain list.

::

    spare_patch: 28 gates (1 AND2x2_ASAP7_75t_L, 3 AO21x1_ASAP7_75t_L, 6 INVx1_ASAP7_75t_L, ...) and 7 new register bits
    metal: reset from net3072, 1.08 um from the source register
    metal: new flops on clknet_leaf_83_clk
    metal: 35 spares taken, 7 of them flops, 3 loads moved to fix_replacement_n
    metal: patch routed: overflow 0.0 edges 0 violations 0 setup 26.35 hold 2.11 tns 0.0
    base layer changes: 0

Two trials ran on the first spare plan (see the record of the spare stage). The first used a six-bit
count that ends at 63, with a compare: its 20 gates put the compare in series with the old report
logic, and the gate that drives the moved loads was taken 43 um away, so a path into
``event_sync.pending_index`` missed setup by 139 ps. We then made the top bit of a seven-bit count the
flag, so that a single gate stands between a flop and the old logic. That counter took 28 gates, 10 of
them NOR2, from five groups of the first plan, each flop hung from its own nearest leaf, and the
counter's own paths missed by 320 ps. Both trials led to the revised plan, to a single leaf for the
new flops, and to gates taken near the cells they connect to. The fix now takes spares from four
groups (g02, g03, g09 and g10) within 40 um of the synchronizer.

The 7 flops on ``clknet_leaf_83_clk`` lengthen that leaf, and paths launched from it lose about 14
ps: the worst of them, from ``event_sync.pending_flags[1]`` to ``event_sync.pending_index[8]``, went
from +39.9 to +26.4 ps on the flow's extraction. Sign-off's worst setup path lies elsewhere and is
unchanged.

Sign-off run 10, with ``--record``, on the layout made by the scripts of commit be893f6:

::

    PASS  frozen       8 of 8 items passed, 94 s
            note: clock_tree: frozen.except allows 7 changes
    PASS  equiv        6 of 6 items passed, 163 s
    PASS  rtl          6 of 6 items passed, 379 s
    PASS  goals        17 of 17 items passed, 0 s
    SIGNOFF PASS kvg-fix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The equivalence checks proved the layout's netlist equal to the synthesized RTL with the patches of
releases 1.1 and 1.2 (``equiv``) and to that RTL itself (``rtl``), the seven spare flops paired with
``event_sync.settle_count``. The bench figures were recorded again after the testbench was made
faster (``--only lock,design,bench --record``), since its workload run now ends after 13,643
cycles instead of 13,955.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Spare database (run 9)
     - Fix (run 10)
   * - Setup at SS, function / shift
     - +55.9 / +327.1 ps
     - +55.9 / +327.0 ps
   * - Hold at FF, function / shift
     - +1.6 / +1.6 ps
     - +1.6 / +1.6 ps
   * - Cells added / removed / resized / moved
     - 621 / 0 / 0 / 0
     - 0 / 0 / 0 / 0 (bound 0 each)
   * - Nets rerouted
     - 130
     - 50 (bound 150)
   * - Spares placed / used / left
     - 575 / 0 / 575
     - 575 / 35 / 540 (budget 40)
   * - Registers
     - 11,780
     - 11,787
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - Power on the workload
     - 144.29 mW
     - 144.31 mW
   * - Static IR drop
     - 7.7 mV (1.1%)
     - 7.7 mV (1.1%)

Our own checks on the fix's layout: scan shift 16 of 16 chains (chain 3 now 780 flops long, with
the seven new flops behind the acknowledge synchronizer), the four-state reset check on the patched
RTL and on the layout's netlist, 34 of 34 each, the routed floorplan check 12 of 12 with the spare
list (the seven spare flops on chains, every spare at its place), the bus plan 159 of 159 rows against
the table regenerated from this layout, and ``make hold-compare``: -0.09 to +2.45 ps between the flow
and sign-off at the 20 worst fast-corner ends, inside the 5 ps that the fix holds its new ends to.

The testbench's core reset part of ``first_fault`` fails on release 1.1 (first line: ``rst_n low for
0.4 cycles from 1 cycles after tile 0e80 was marked: a report was sent before core edge 67 after the
release``; the lost report of E2 shows as ``STATUS error bits 014 40 pclk cycles after the release,
expected 016``) and passes on the fix, in all 234 trials.

The views of release 1.2 (``make fix-handoff``) were written from this layout and read back, and
each Liberty view held to the block within 2 ps (largest -0.94 ps, ``cons3_data[145]`` at SS). The
shift session at FF, with the drivers taken off as the views are written, reads -4.42 ps at
``port0.output_slice0.q[35]`` and -3.23 ps at ``fill.station_slice0.q[11]``, the first flops of
chains 14 and 1. The integration notes, section Input hold, give the top the bounds that cover them.
