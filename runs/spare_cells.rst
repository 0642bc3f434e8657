Spare cells on the routed database of release 1.1
==================================================

Release 1.2 starts by putting spare cells into the routed database of release 1.1, so that later
faults can be mended in the metal layers alone. ``make spare-layout`` runs ``flow/spare_cells.tcl``
on ``build/kvg_eco/final.odb``: every placed cell is locked, the 23 group centres are found from the
macro row, and each cell of a group takes the free, site-aligned place nearest its centre, within 20
rows. The fill under the new cells is taken out, the tie nets are routed in the layout tool's edit
session and the gaps are filled again. The stage takes about two minutes and writes the spare list
``build/kvg_spare/spares.tsv``. The plan is in the specification, section Spare cells.

The first plan had 24 groups of 21 spares, with two NAND2 and two NOR2 in each. Its database passed
every sign-off check but ``frozen``, which counted the 96 spare flops as new clock tree sinks. The fix
of the short core reset was then tried on it. Its seven-bit counter mapped onto 28 gates, 10 of them
NOR2, which took spares from five groups, and the wires between them left the counter's paths 320
ps short of setup. We revised the mix to four NAND2, four NOR2, two AO21 and one delay cell a group
(25 spares), and cut the east column to one group so that the total stays at 2% of the logic cells.
That sign-off run was stopped and the database rebuilt before any run was recorded. The spare flops
are listed under ``except`` of the ``clock_tree`` item in ``signoff/kvg_spare.toml``: their clock pins
are tied low, and no clock reaches them.

Sign-off run 9, with ``--record``, on commit efcef96 (layout of the revised plan):

::

    PASS  frozen       7 of 7 items passed, 113 s
    PASS  slack        42 of 42 items passed, 154 s
    PASS  drc          3 of 3 items passed, 1044 s
    PASS  goals        15 of 15 items passed, 0 s
    SIGNOFF PASS kvg-spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (run 8)
     - Spare database (run 9)
   * - Setup at SS, function / shift
     - +55.9 / +327.1 ps
     - +55.9 / +327.1 ps
   * - Hold at FF, function / shift
     - +1.6 / +1.6 ps
     - +1.6 / +1.6 ps
   * - Cells added / removed / resized / moved (against the start)
     - 146 / 55 / 0 / 0
     - 621 / 0 / 0 / 0 (bound 1,300 added, 0 moved)
   * - Nets rerouted
     - 362
     - 130 (bound 200)
   * - Spares placed / used / left
     - none
     - 621 (575 logic and 46 ties) / 0 / 575
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - Power on the workload
     - 144.29 mW
     - 144.29 mW
   * - Static IR drop
     - 7.7 mV (1.1%)
     - 7.7 mV (1.1%)
   * - Utilization (sign-off's figure)
     - 57.07%
     - 57.21%

The router rewired 130 nets: the 46 tie nets and neighbours where it mended spacing, some of them
clock wires. That moved the register nearest the mean clock arrival, to which sign-off refers the
port budgets, so the slacks of two port-output buses (``cons0_data[127:0]`` and ``cons1_data[127:0]``)
read 10.5 ps lower than in run 8. The bus plan check held them to the table of run 8 and failed on
those two rows only. The bus plan is regenerated from the layout of release 1.2.

Our own checks on the spare database (``make spare-checks``): scan shift 16 of 16 chains, the
four-state reset check on the layout's netlist 34 of 34, the routed floorplan check 12 of 12 (the 23
groups at their listed places with the planned mix, every control, event, crossing and APB register
within 37.5 um of a group centre and every register within 47.9 um), its failing case
(``tests/cases/spares_bad.tsv``), and ``make hold-compare``, which read -0.09 to +2.48 ps between the
flow and sign-off at the 20 worst fast-corner ends.
