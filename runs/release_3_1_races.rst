Reset-assertion race fix of release 3.1
=======================================

The independent review of the crossing fix (runs/release_3_1_eco.rst) found four races that the
fix left open (design review D5 to D8). Each needs a reset whose fall reaches the flops of one
handshake at two successive clock edges, which the reset tree's 150 to 200 ps of spread allows for
a fall just before an edge. A zero-delay simulation resets every flop at the same instant, so no
earlier test could show any of them. The fix is ``eco/rtl_3_1_races.patch`` on top of
``eco/rtl_3_1.patch``, made in metal only on the routed database of the crossing fix
(``flow/race_eco.tcl``), in the same level ``kvg-compact-eco``.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Race
     - Cause
     - Fix
   * - D5
     - ``send`` acts on a request that the reset has cleared while the settle count has not yet been
       cleared, so the held set is reloaded while the APB side may be capturing it
     - ``request_before`` (no reset) follows the request, and ``send`` needs both low
   * - D6
     - the held totals' load enable contained the core reset, so the bits that see the reset first
       keep their value while the acknowledge still rises
     - the load takes registered terms only, and ``acknowledge_before`` (no reset) holds it off for
       one edge after the acknowledge falls
   * - D7
     - BASE cleared only at an edge at which both the reset and ``reset_seen`` were seen, which a
       short pulse reaching ``reset_seen`` late misses
     - BASE clears at every edge at which ``reset_seen`` is set and CTRL.enable is low
   * - D8
     - the acknowledge rose at the edge at which STATUS took the report, so the APB reset's skew at
       that edge could clear STATUS while the acknowledge rose
     - ``taken`` (no reset) follows ``event_valid``, the acknowledge rises on it, and no capture
       happens while it is set

Reset skew check
----------------

``make reset-skew`` writes a copy of the RTL in which chosen registers of each handshake read a
group copy of their reset, which the bench delays by 0, 150 or 200 ps after the reset synchronizer's
output, in both orders and at every fall time around the edge of the race. Outcomes are read at the
APB port, and a capture-window monitor (65 ps either side of a ``pclk`` edge that takes the held
totals, as in the crossing check) watches the counter copy. ``make reset-skew-fails`` runs it on the
RTL before the race fix, in CI as well::

    before the fix
    case d5_report_rst_n FAIL: 225 of 792 rounds (450 at the race); first round 235, rst_n falls
        10 ps before core edge K3-25, ..., pending set and settle count 150 ps after request:
        STATUS 00000004, ERROR_INDEX 0bbb, where the report of 0aaa is whole or absent
    case d6_count_rst_n FAIL: 30 of 624 rounds (388 at the race); first round 53, second rst_n falls
        140 ps before load edge 67, pclk 400 ps after it, bits 31:16 and the acknowledge 150 ps
        after held totals' bits 15:0: HITS read 00002345 and TILES_FETCHED read 00000abc
    case d7_base_presetn FAIL: 5 of 372 rounds (38 at the race); first round 115, presetn low for
        100 ps from 150 ps before a pclk edge, reset_seen 150 ps after BASE and CTRL: BASE read
        01234567 after the release, where it must read 0
    case d8_report_presetn FAIL: 14 of 280 rounds (22 at the race); first round 88, presetn low for
        0.4 ns from 150 ps before P4, the acknowledge 150 ps after STATUS and ERROR_INDEX: STATUS
        00000000 after the release, where the report in flight must arrive
    reset skew: 0 passed, 4 failed

    release 3.1
    reset skew: 4 passed, 0 failed

Each run takes about 4 s. Every failing round before the fix has the fall within the spread before
the edge of the race and in the order of the design review's case. The check has limits. Only the
listed groups are skewed, the early group gets the reset at 0 ps, ``pclk`` runs at 80 MHz only, the
counter-copy rounds force the core's totals for one cycle instead of counting 74,565 hits, and a
zero-delay run shows a whole wrong report where silicon could also mix two.

Mutants
-------

The 16 mutants of the crossing fix were rebased onto the new RTL, three of them with a new mutation
where the race fix had changed their line, and seven were added for the race fix. Sign-off's bench
catches 13, the crossing check 4 and the reset skew check 6: 23 of 23 (``make compact-eco-mutants``,
now with ``--skew``). The first draw had one survivor, the held totals' load without
``acknowledge_before``. It reopens D6 only when the reset reaches the acknowledge an edge before the
request synchronizer and the settle count, and the value that the copy then takes is still a total
the core held, so the outcome rule could not see it. The counter-copy case gained 444 rounds with
that order and the capture-window monitor, which catch it (20 of 624 rounds, the reload 30 ps before
the ``pclk`` edge before the take). A mutant that drops the enable term from the BASE clear was
tried and left out of the draw: it changes nothing at the ports, because the core's enable is the
AND of CTRL.enable and the APB reset synchronizer's output and falls at once with ``presetn``, so
BASE clearing one edge earlier during the reset cannot meet an entry.

What changed in the netlist
---------------------------

The script starts from the routed crossing fix (DEF 087b492a, rebuilt byte for byte) and finds each
gate by query from the registers it serves and from the nets that the crossing fix named. It stops
where the netlist is not as it expects, and it locks every cell before routing.

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Race
     - Change
     - Spares
   * - D5
     - The send term is the inverse of an OR4 of the request, the synchronized acknowledge, the
       settle count's inverse and "nothing pending", and the request's next state is an AOI21 on
       "nothing pending". Both take a new OR of "nothing pending" and ``request_before``, a spare
       flop on the request's QN, on ``clknet_leaf_127_clk`` and behind the request in its chain
     - SDFHx1, OA21 (B tied high)
   * - D6
     - A new AND of the settled request and ``acknowledge_before``'s inverse (a spare flop on the
       acknowledge, ``clknet_leaf_134_clk``) drives the buffer that loads the 64 held totals; the
       acknowledge takes its next state straight from the crossing fix's AND2, and the hold term's
       NAND2 takes the new flop in place of the reset
     - SDFHx1, OA21 (A2 tied low)
   * - D8
     - The idle term takes ``taken``'s inverse (a spare flop on ``event_valid``,
       ``clknet_leaf_7_pclk``) in place of ``event_valid``'s, and the capture a new AND of it and
       ``event_valid``'s inverse
     - SDFHx1, OA21 (A2 tied low)
   * - D7
     - The clear NOR2 takes the enable in place of the reset. Each BASE bit's AO32 gated its data by
       the APB reset, which kept the data out while the clear needed the reset; its A3 now takes the
       inverse of the clear, buffered for the 28 bits
     - OA21 (B tied high), BUFx4
   * - Total
     - eight spares (groups 4 and 12), 558 left, no cell added, removed, moved or resized
     - 8

Three attempts went before the script held. The nearest free AND2 was 48 um away, since each group
has one and the crossing fix had taken those of groups 4, 11 and 12, so each AND is an OA21 with one
input tied low. The crossing fix leaves its spares don't-touch, which the database refuses to
rewire, so a pin move now lifts the mark for the move and sets it back. The first layout failed
sign-off's equivalence and RTL checks on the 28 BASE bits (``--only equiv,rtl,frozen,crossings``):
the clear came after the release, and the data term, still gated by the reset, loaded the write
data instead of 0. With A3 on the clear's inverse the four checks pass.

The router wired 8 new nets, and sign-off counts ``nets_rerouted`` 55 for both fixes against
release 3.0, within the level's goal of 60. The changed ends on the flow's extraction, before the
race fix (``make compact-eco-ends-before``, on the crossing fix) and after it:

.. list-table::
   :header-rows: 1
   :widths: 40 8 15 15 15 15

   * - Ends
     - Count
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``event_sync.pending_*``, ``request``
     - 25
     - +193.2
     - +196.2
     - +14.5
     - +14.0
   * - ``event_sync.held_*``
     - 24
     - +428.6
     - +389.9
     - +23.3
     - +23.3
   * - ``count_sync.held_*`` (one SI from the chain)
     - 65
     - +321.1
     - +399.2
     - +10.7
     - +12.0
   * - ``count_sync.acknowledge``
     - 1
     - +412.8
     - +483.3
     - +101.4
     - +79.3
   * - ``event_sync.event_*``, ``acknowledge``
     - 27
     - +654.2
     - +654.1
     - +27.9
     - +17.7
   * - ``apb.base``
     - 28
     - +5,110.6
     - +5,110.1
     - +50.4
     - +50.4
   * - ``control.event_collect.event_stray_beat`` SI, behind ``request_before`` in the chain
     - 1
     - +711.5
     - +709.3
     - +17.3
     - +18.2
   * - the three new flops, D and SI
     - 6
     - untimed
     - +677.1
     - untimed
     - +15.4

Every changed end keeps the 5 ps hold margin with at least 12.0 ps. The whole layout's worst slack
on the flow's extraction stays +47.6 ps setup and +4.1 ps hold, on paths the fix does not touch.

Sign-off, run 16
----------------

``make signoff SIGNOFF_FLAGS=--record`` signed off all seven levels in the working folder at commit
a6f6c5d (the shift constraints of runs/scan_enable_shift.rst among them), each layout rebuilt byte
for byte first (this layout's DEF d972fb91, the crossing fix's 087b492a)::

    SIGNOFF PASS kvg-compact-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Run 15 (crossing fix)
     - Run 16 (both fixes)
   * - setup at SS, function / shift
     - +58.1 ps / not recorded
     - +59.7 ps / +166.1 ps
   * - hold at FF
     - +0.74 ps
     - +0.76 ps
   * - IR drop, power
     - 10.18 mV, 147.8 mW
     - 10.18 mV, 147.8 mW
   * - placed cells, nets rerouted
     - 49,182, 33
     - 49,182, 55
   * - timed endpoints
     - 56,286
     - 68,205
   * - mutants, all and control
     - 100%, 95%
     - 100%, 95% (the survivor is ``kept + 1``)

The level's own checks in the same run passed up to the routed bus plan: scan shift through 16
chains (chain 15 now 186 flops), four-state reset on the patched RTL and the netlist (34 of 34
each), the routed floorplan (15 of 15), pins against release 3.0 (2,809 of 2,809), hold compare
(+0.13 to +4.68 ps) and the path report (within 0.01 ps). The bus plan check then failed 16
port-output rows by up to 37.8 ps against the table of the crossing fix, because the port budgets
count from the register nearest the mean clock arrival, which the three new flops moved. The table
was regenerated from this layout and run (``make compact-eco-bus-plan``, worst bus +106.8 ps) and
the check passed 159 of 159; the mutants (23 of 23) and the comment-only survivor check were then
run on their own.
