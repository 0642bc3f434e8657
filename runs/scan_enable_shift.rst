Scan enable timed in the shift mode
===================================

The shift constraints of every level set case analysis 1 on ``scan_en``. A constant port launches
no path, so the paths from ``scan_en`` to the SE pin of every scan flop and to the test enable of
every clock gate were timed in no sign-off mode of any level, while the layout constraints' written
reason said that sign-off times them in shift. A scan test switches ``scan_en`` from 1 to 0 before
each capture pulse and back before shifting, with both clocks at 10 ns, and the metal-only fixes of
releases 1.2 and 3.1 hung new SE loads on the built ``scan_en`` tree.

Fix
---

``constraints/kvg_shift.sdc`` and ``constraints/kvg_1300_shift.sdc``, which every level's shift
mode takes, no longer hold ``scan_en``. The shift mode then times the shift paths through SI, the
capture paths through D and the ``scan_en`` switch, all at the 10 ns test clocks, at SS and FF. The
function mode still holds it at 0, and the layout constraints still drop its setup check at the
function clock, now with a reason that says where it is timed.

Sign-off's timing groups alone were run on the layout of release 1.0 (``--only`` runs outside
``build/``) for each form of the shift constraints below, and on the grade's layout where the form
hinged on the length of the ``scan_en`` tree:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Shift constraints
     - Result
   * - ``scan_en`` free, its 2 ns budget against ``clk`` only
     - slack fails: ``setup/shift/SS -2.0795 ns``, ``scan_en`` to
       ``count_sync.tiles_fetched_copy[2]/SE``, 184 endpoints. The ``pclk`` registers of chain 15
       take ``scan_en`` across the 800 ps bound on ``clk`` to ``pclk`` paths, with the budget inside
       the bound
   * - the budget also against ``pclk``, and the paths from each clock's budget into the other
       clock's registers cut
     - slack passes, but the full sign-off of release 1.0 failed two checks: ``exceptions`` found
       that the two cuts (``-through`` the port) match no path, although the slack changes by 2 ns
       without them, and ``constrained`` took the cut paths for crossings without a bound
   * - no budget, ``scan_en`` taken from the ``clk`` edge at the port, the ``pclk`` registers within
       the 800 ps crossing bound
     - slack fails: -79 ps on release 1.0 and -1,139 ps on the grade, whose ``scan_en`` tree reaches
       chain 15 later. The tree is a chain of buffers and reaches its last SE pins 2.07 ns after the
       port at SS, so no bound of 800 ps can hold it
   * - ``pclk`` a copy of ``clk`` (``create_generated_clock -divide_by 1``), no exception between
       them
     - slack fails on hold of real crossings: ``hold/shift/SS -0.0899 ns``,
       ``event_sync.acknowledge`` to ``event_sync.acknowledge_synchronizer.meta``, 42 endpoints
       (2 on the grade)
   * - ``pclk`` a copy of ``clk``, hold between them dropped, ``scan_en`` with a hold budget against
       each clock
     - slack, crossings, clocks, sdc, constrained and exceptions pass on release 1.0 and the grade

In the shift mode the tester drives both clocks in phase at 10 ns, so ``pclk`` is a copy of
``clk`` there (``test_clocks`` in ``constraints/kvg_common.sdc``). ``scan_en`` keeps its 2 ns budget
against ``clk`` and is timed to every register and clock gate against the next test edge, chain 15
included. The paths between the two domains keep the test clock's setup check in place of the
800 ps bound, and hold between the domains stays dropped, since a capture cycle pulses one of the
two clocks only, which the integration notes (section Scan test) now ask of the chip's test. The
function mode and the layout keep their constraints, and every layout rebuilt byte for byte.

Results
-------

Run 16 (``make signoff SIGNOFF_FLAGS=--record`` at a6f6c5d) signed every level off with these
constraints: SIGNOFF PASS at all seven. ``make scan-enable-paths`` then timed the paths from
``scan_en`` on each run's layout and extraction with the shift constraints. The ends are the SE pins
of the scan flops and clock gates and the 36 enable pins of the 18 macros; setup is at SS, hold at
FF:

.. list-table::
   :header-rows: 1
   :widths: 22 12 18 16 16 16

   * - Level
     - Ends
     - Shift setup, whole mode
     - ``scan_en`` setup
     - ``scan_en`` hold
     - Hold, whole mode
   * - ``kvg`` (1.0)
     - 11,896
     - +330.0
     - +5,821.9
     - +57.9
     - +1.6
   * - ``kvg-eco`` (1.1)
     - 11,896
     - +329.3
     - +5,821.0
     - +59.8
     - +1.6
   * - ``kvg-spare``
     - 11,896
     - +329.8
     - +5,821.5
     - +59.8
     - +1.6
   * - ``kvg-fix`` (1.2)
     - 11,903
     - +329.2
     - +5,821.0
     - +59.6
     - +1.6
   * - ``kvg-1300`` (2.0)
     - 11,903
     - +243.3
     - +6,253.0
     - +5.0
     - +1.7
   * - ``kvg-compact`` (3.0)
     - 11,903
     - +163.6
     - +5,883.6
     - +8.5
     - +0.7
   * - ``kvg-compact-eco`` (3.1)
     - 11,907
     - +166.1
     - +5,886.1
     - +9.5
     - +0.8

Every level meets it, so no item went to signoff/pending. The worst ``scan_en`` setup end is 2.07 ns
from the port at SS (a chain of 28 buffers on release 1.0), and the tightest hold is the grade's
+5.0 ps at ``control.window.words[187]``. The whole mode's hold equals the function mode's, whose
paths the shift mode now times as well. Sign-off's timed endpoints rose from 56,254 to 68,150 on
release 1.0, by the ``scan_en`` ends.
