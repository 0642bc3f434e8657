Sign-off of the 1300 MHz grade (runs 11 and 12)
===============================================

Run 11 signed off the grade's first full layout (commit 9bf1d51, the flow's hold margin of 2 ps), and
run 12 the layout with 4 ps (commit a6d0574, recorded with ``make grade-signoff SIGNOFF_FLAGS=--record``).
The grade's layout is rebuilt from synthesis by ``make grade-gds`` in about 15 minutes at 8 threads,
and two builds of a6d0574 in different folders gave the same final DEF. Each sign-off took about an
hour, most of it in the constraint audits.

Run 11::

    FAIL  slack        40 of 42 items passed
        fail hold/func/FF: -0.000873 ns (at least 0), scan_in[0] to fill.input_slice0.q[12]$_DFF_P_/SI
        fail hold/shift/FF: -0.000873 ns (at least 0), scan_in[0] to fill.input_slice0.q[12]$_DFF_P_/SI
    SIGNOFF FAIL kvg-1300 (not signed off): 27 passed; failed: slack, record

The flow had read that end at +2.2 ps. The release 1.0 records show the flow's extraction reading up
to 3.9 ps more hold slack than sign-off on paths from input ports, so the grade's hold margin went to
4 ps (design review G6). Every other check of run 11 passed, with setup +38.3 ps.

Run 12::

    PASS  slack        42 of 42 items passed
    PASS  goals        12 of 12 items passed
    SIGNOFF PASS kvg-1300: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

====================================  ==============  ==============
Figure                                Run 11          Run 12
====================================  ==============  ==============
hold margin of the flow               2 ps            4 ps
setup, SS (sign-off)                  +38.3 ps        +22.5 ps
hold, FF (sign-off)                   -0.87 ps        +1.7 ps
flow's final setup and hold           +29.0, +2.22    +16.75, +4.31
cell area                             7,921 um2       7,905 um2
SLVT share (routed floorplan check)   8.2%            8.1%
power on the workload                 158.19 mW       158.17 mW
static drop, VDD and VSS              n/a             8.60 and 8.75 mV (1.25%)
====================================  ==============  ==============

The hold margin cost 16 ps of setup: the worst setup path of run 12 is in the index queue,
``control.index_queue.read_sequence[1]`` to ``control.index_queue.idx_ready`` (+22.5 ps), a class
that the plan did not list. The worst hold end is a scan hop,
``port3.station_slice2.q[35]`` to ``bank2.read_slice3.q[37]/SI`` (+1.7 ps), and ``scan_in[0]``
now keeps more.

Path classes
------------

Sign-off's setup slack at SS in function mode, class by class (``make grade-path-report``; the
1.2 column is the worst path report of release 1.0, which release 1.2 keeps):

=====================================  ========  ==================  ============
Class                                  1.2       plan at 769 ps      run 12
=====================================  ========  ==================  ============
look-ahead compare and window shift    +55.8     -8.3                +45.2
slot recycle loop                      +59.5     -4.6                +44.0
event and hit totals                   +66.3     +2.2                +62.9
credit inputs                          +93.1     +29.0               +40.4
one-bit port outputs                   +114.3    +50.2               +61.8
port output register to pin            +114.3    +50.2               +61.8
crossbar and stations                  +234.4    +170.3              +156.5
fill station to macro                  +262.3    +198.2              +196.5
macro read to bank read register       +556.6    +492.5              +499.3
AXI input register to fill station     +615.2    +551.1              +524.8
AXI control inputs                     none      none                +77.2
index stream inputs                    none      none                +55.0
reset inputs                           +330.1    +280.1              +243.3
crossings, ``pclk`` to ``clk``         +327.0    +277.0              +275.7
crossings, ``clk`` to ``pclk``         +652.5    +602.5              +601.6
whole design                           +55.8     -8.3                +22.5
=====================================  ========  ==================  ============

The two classes that the plan expected to fail gained about 50 ps over the simple shift, because
the grade was synthesized at its own period: synthesis built the compares and the AR address adder
for speed, and the repair needed far fewer SLVT cells than the plan allowed (8.1% routed). The
layout tool's timer reads ``cons2_error`` at +20.7 ps, 41 ps below sign-off, as on release 1.0. At FF
every class meets hold with 6 ps or more but the whole design's scan hop (+1.7 ps).

Power and drop
--------------

Sign-off's power is 158.17 mW against 145.65 mW for release 1.2 on this machine's sign-off command
(version 1.6d; the records of release 1.2 hold 144.3 mW from an earlier version), +8.6%. Of it,
81.25 mW is the customer's SRAM estimate (16 x 4.875 + 2 x 1.625 mW), which scales with the clock by
13/12 from 75 mW. The rest is the instances' own power at TT from the workload's activity, split by
``flow/power_split.py`` on sign-off's instance tables (release 1.2 from a power-only sign-off run of
the fix's layout, ``--only power``, made for this comparison):

=================================  ===========  ===========  ========
Part                               1.2 (mW)     grade (mW)   ratio
=================================  ===========  ===========  ========
SRAM macros, Liberty               27.20        29.16        1.072
flip-flops                         22.08        23.99        1.087
logic and buffers                  12.66        14.26        1.126
clock tree and gates               8.62         9.40         1.090
leakage, LVT and SLVT              0.09         0.12
SRAM estimate of the limits        75.00        81.25        1.083
total                              145.65       158.17       1.086
=================================  ===========  ===========  ========

Most parts follow the clock (1.083). The SRAM macros' own power rises a little less; that was not
traced. Logic and buffers rise 12.6%, the only part above the clock: the grade's netlist was
synthesized for speed and repaired with more and larger cells (cell area 7,905 against 7,795 um2).
Leakage is read at TT, where the extra SLVT cells add 0.03 mW.

The drop rises from 7.7 mV to 8.75 mV (1.25%), close to the plan's 8.3 mV, on the grid and bump
sites of release 1.2.

Our own checks on run 12
------------------------

Scan shift through all 16 chains (16 passed), four-state reset on the RTL and on the routed netlist
(34 passed each), routed floorplan with the spare list (12 passed: SLVT 8.1%, 23 groups of 27 spares,
every control register within 35.4 um of a group), the pins of the grade's abstract against release
1.2's (2,811 of 2,811), the bus plan held to the routed layout (159 of 159), the worst path report
(every analysis within 0.14 ps of sign-off) and the hold compare. The hold compare reads the flow
-0.03 to +5.78 ps above sign-off at sign-off's 20 worst FF ends, so one end
(``bank0.read_slice0.q[6]/SI``, sign-off +3.6 ps) differs by more than the 4 ps margin; it meets
hold, but the margin does not cover every end.

The cause was found afterwards, on the same layout, by reading that end's path in the flow's timer
with the flow's extraction, then with sign-off's own parasitics for each corner (+5.78 and +5.60 ps
over sign-off): the end is the first flop of chain 9, fed from ``scan_in[9]``, and its input delay
counts from the port budgets' reference register. Sign-off chooses the register nearest the mean
clock arrival at each corner in a run of its own (``port0.output_slice2.q[91]`` at FF,
``crossbar_slice1.port0.q[11]`` at SS, ``bank3.read_slice3.q[24]`` at TT), while the flow, with both
corners loaded in one session, keeps one register for both (``bank1.read_slice2.q[73]``), whose FF
arrival is 163.6 ps against 158.0 ps. The 5.6 ps between them is the whole difference. Every port
path of the flow is offset by its corner's difference between the two registers; the 3.9 ps seen
on input ports in release 1.0 may have the same cause, which was not checked. A next layout should give the minimum port
delays the FF corner's register and the maximum ones the SS corner's; the grade's layout was not
changed.
