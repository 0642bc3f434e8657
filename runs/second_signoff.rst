Second to fourth whole sign-off runs
====================================

After the fixes of the first run (commit 90d2081), the layout was rebuilt from
the same RTL into a fresh build folder and the sign-off command ran in full
again, both modes and every check (``make signoff``, 45 minutes at 8 cores,
most of it the constraint audits of the two modes).

Second run (layout of 90d2081)
------------------------------

The three misses of the first run were gone. One new miss and one missing
record stood::

    FAIL  electrical   12 of 13 items passed, 614 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: cons2_credit
    ERROR record       0 of 1 items passed, 0 s
            runs/signoff.csv has no row for kvg: run once with --record, and commit it
    SIGNOFF FAIL kvg (not signed off): 27 passed; failed: electrical, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

At the tree stage ``cons2_credit`` met only an inverter, so it got no port
buffer, and its net was not kept from repair. Repair on global routes then
remapped the logic behind the inverter and hung an AND gate on the port net::

    - cons2_credit ( PIN cons2_credit ) ( _051921_ A ) ( remap4951 B )

The tree stage now keeps every port net from repair, buffered or not
(commit 46228b7). The record has to be written once by a run with
``--record``.

Every other check passed. From that run:

=================================  =====================================
figure                             second run (sign-off)
=================================  =====================================
setup slack, function, SS          +53.6 ps
hold slack, function, FF           +3.8 ps
setup slack, shift, SS             +242.1 ps
clock latency (mean, clk, SS)      297 ps
clock skew at registers            44.6 ps
port register skew                 21.4 ps (limit 41.7 ps)
clock slew at registers, TT        32.1 ps (limit 60 ps)
static drop                        7.7 mV, 1.1% (limit 2.5%)
power on the workload              144.8 mW (101.6 mW in the macros)
placed cells (fill aside)          51,188
router violations, DRC             0, 0
coverage, lines and branches       100%, 100%
mutants                            29 of 30, 19 of 20 in control
=================================  =====================================

The drop, the power and every macro path are estimates: the SRAM views are
typical only, and their power is Liberty's plus the specification's 4.5 and
1.5 mW.

Third run (layout of 46228b7)
-----------------------------

With every port net kept from repair the layout changed only around the tree
and repair (setup in the flow +37.1 ps, hold +5.5 ps). The third run passed
every check but the record, which no run had written yet::

    PASS  electrical   13 of 13 items passed, 385 s
    PASS  slack        42 of 42 items passed, 387 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL kvg (not signed off): 28 passed; failed: record;
    not applicable: frozen, antenna, rebuilt, levels, faults

=================================  ==================  ==================
figure                             second run          third run
=================================  ==================  ==================
setup slack, function, SS          +53.6 ps            +47.8 ps
hold slack, function, FF           +3.8 ps             +3.7 ps
setup slack, shift, SS             +242.1 ps           +106.4 ps
clock latency (mean, clk, SS)      297 ps              297 ps
clock skew at registers            44.6 ps             43.3 ps
port register skew                 21.4 ps             19.9 ps
clock slew at registers, TT        32.1 ps             32.6 ps
static drop                        7.7 mV, 1.1%        7.8 mV, 1.1%
power on the workload              144.8 mW            144.9 mW
placed cells (fill aside)          51,188              51,140
port buffer rule                   1 port misses       met
=================================  ==================  ==================

Antenna is not applicable because the kit's technology LEF has no antenna
rules; the flow's own check found no violation either. Our own checks on the
same layout passed: the scan shift through all 16 chains of the routed netlist
(16 passed, 0 failed), the reset check on the RTL and the synthesized netlist
(34 passed each), and the floorplan check on the placed (11 passed) and the
routed layout (10 passed, SLVT 4.1% of cells).

Fourth run (same layout, with ``--record``)
-------------------------------------------

The same layout, rebuilt bit for bit, was run once more with ``--record``,
which wrote the 23 main figures into runs/signoff.csv for later runs to be held
to. Every check passed (41 minutes at 8 cores)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed, 356 s
    PASS  gatesim      22 of 22 items passed, 1176 s
    PASS  ir           2 of 2 items passed, 1120 s
    PASS  drc          3 of 3 items passed, 1616 s
    PASS  mutants      2 of 2 items passed, 1692 s
    PASS  clocks       16 of 16 items passed, 2451 s
    PASS  sdc          23 of 23 items passed, 2454 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kvg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal the third run's (setup +47.8 ps, hold +3.7 ps, 144.9 mW).
The checks that are not applicable have nothing to judge here: no frozen start
(no ECO), no antenna rules in the kit, no committed views to rebuild, no
hardened block, no project faults listed, and the record was being written.

Not run: a second draw of mutants or DRC windows (``--seed``), and a
``--release`` run.
