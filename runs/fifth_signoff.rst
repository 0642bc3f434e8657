Fifth and sixth whole sign-off runs
===================================

Both runs were made from a clean clone with ``build/`` linked to an empty folder and an empty
``HOME``, by ``make signoff SIGNOFF_FLAGS=--record``: every stage from synthesis to GDS was rebuilt
(about 5 minutes at 8 threads), then the sign-off command ran in full (46 minutes at 8 cores, most
of it the constraint audits), then our own checks and reports.

Fifth run (layout of 3dc300a)
-----------------------------

This was the first layout with the hold repair at its cause (hold repair record): no padding of
ends that meet the margin, one 2 ps margin, the ECO on extracted wires, the fill input registers
brought to the mean, and the chains reordered by clock leaf along their whole length. It passed::

    SIGNOFF PASS kvg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Our own checks passed too (scan shift 16 of 16 chains on the reordered netlist, reset checks,
floorplan checks), except the bus plan's routed check, which held the layout to the table of run 4
and failed as it should (449 of its comparisons). Two figures were worse than run 4's and decided
the next change::

    wire_length_um 806084.593        (run 4: 710041.685)
    port_skew/func/SS/clk 0.035175 ns (at most 0.041665), port2.out_last$_SDFF_PP0_/CLK at 0.3374, mean 0.3022

The reorder grouped every flop of a leaf wherever it stood on the chain, so hops ran back across the
band. The clock routes went around the extra wire, the registers' arrivals at the slow corner spread
to 72 ps, and the port register skew came within 6.5 ps of its limit. The reorder now groups a leaf's
flops only within 40 positions (commit 54d61bb). A run of the timing checks alone on that layout
(``--only slack,clocks,electrical``) gave setup +56.0 ps and hold +1.6 ps, and the bus plan table was
generated from it.

Sixth run (layout of cc6bc2a)
-----------------------------

The sixth run is the recorded one; its figures are in runs/signoff.csv. The layout equals that of
54d61bb, since no stage's input changed between them::

    SIGNOFF PASS kvg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Our own checks all passed, among them the bus plan held to the routed layout and this run::

    159 buses in the design, 159 rows in the table, 159 rows checked, 0 failed
    hold compare: the flow reads -0.09 to +3.51 ps against sign-off at its 20 worst fast-corner ends

=================================  ==============  ==============  ==============
figure                             run 4           run 5           run 6
=================================  ==============  ==============  ==============
setup slack, function, SS          +47.8 ps        +44.5 ps        +56.0 ps
hold slack, function, FF           +3.7 ps         +1.1 ps         +1.6 ps
setup slack, shift, SS             +106.4 ps       +163.1 ps       +327.0 ps
clock latency (mean, clk, SS)      297 ps          302 ps          296 ps
clock skew at registers            43.3 ps         69.4 ps         54.7 ps
port register skew (41.7 ps)       19.9 ps         35.2 ps         30.8 ps
clock slew at registers, TT        32.6 ps         n/a             32.1 ps (60 ps)
static drop                        7.8 mV, 1.1%    7.8 mV, 1.1%    7.7 mV, 1.1%
power on the workload              144.9 mW        145.9 mW        144.3 mW
cells (sign-off, fill aside)       51,140          46,842          46,545
standard-cell area                 7,974 um2       7,742 um2       7,715 um2
wire                               710,042 um      806,085 um      707,564 um
hold buffers                       5,237           747             741
coverage, lines and branches       100%, 100%      100%, 100%      100%, 100%
mutants (all, control)             29/30, 19/20    29/30, 19/20    30/30, 19/20
=================================  ==============  ==============  ==============

Run 5's bench was that of 3dc300a, before the testbench checked ``apb_prdata`` in every cycle, so
its APB mutant still survived; run 6 has the check. The drop, the power and every macro path are
estimates, since the SRAM views are typical only.
