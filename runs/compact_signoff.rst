Sign-off of the compact derivative (run 13)
===========================================

Run 13 signed off the compact derivative's layout of commit 1ca60ad (``make compact-signoff-run
SIGNOFF_FLAGS=--record``), the row at the rule of release 1.2 with free placement (run record, row
height and port 3 trials). Later commits up to the one that adds this record change only checks,
pictures and documents, so ``make compact-gds`` rebuilds the same layout. The flow from floorplan to
GDS took about 6 minutes at 8 threads, and the sign-off 75 minutes, most of it in the constraint
audits::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        12 of 12 items passed
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kvg-compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

==================================  ==================  =====================  ==================
Figure                              Release 1.2         1300 MHz grade         Compact, run 13
                                    (run 10)            (run 12)
==================================  ==================  =====================  ==================
die                                 334.80 x 167.40 um  the same               315.36 x 157.68 um
utilization at placement            56.3%               56.6%                  64.0%
setup, SS, function                 +55.9 ps            +22.5 ps               +57.6 ps
setup, SS, shift                    +327.0 ps           +243.3 ps              +163.6 ps
hold, FF                            +1.6 ps             +1.7 ps                +0.73 ps
cells routed (fill and taps aside)  47,257              49,191                 49,182
cell area                           n/a                 7,905 um2              7,942 um2
SLVT share (routed check)           4.5%                8.1%                   4.9%
wire length                         n/a                 n/a                    774 mm
port skew at SS, ``clk``            n/a                 n/a                    31.4 ps (at most 41.7)
static drop, VDD and VSS            7.7 mV (1.1%)       8.60 and 8.75 mV       10.18 and 9.09 mV
                                                                               (1.45%)
power on the workload (estimate)    144.3 mW            158.2 mW               147.8 mW
==================================  ==================  =====================  ==================

The die saves 6,320 um2 an instance, 202,226 um2 (0.20 mm2) on a chip of 32 instances.

The worst setup path is a credit input, ``cons2_credit`` to ``control.delivery.credits[14]``
(+57.6 ps), as the plan expected: the credits cross the die and the row to the delivery logic. The
scheduler keeps more than in release 1.2 (window and allocation +59.9 ps, slot recycle +64.8 ps,
event totals +70.4 ps), so the lower south strip cost it nothing. Shift mode's worst path is the
``rst_n`` input to its synchronizer, +163.6 ps under the 800 ps bound.

The drop is higher than the plan's 8.7 mV. Its peak stands at (307.0, 107.2) um, in the east column
beside the row, where the port 2 registers and their clock leaf sit farthest from the bumps of the
die's last column. It stays at 58% of the 2.5% limit.

Path classes
------------

Sign-off's setup slack at SS in function mode, class by class (``make compact-path-report``; the
1.2 column is the worst path report of release 1.0, which release 1.2 keeps, and the slot recycle
and ``pclk`` crossing rows take the flow's timer on sign-off's parasitics, since sign-off's own
worst path of those classes starts elsewhere):

=====================================  ========  ============
Class                                  1.2       run 13
=====================================  ========  ============
look-ahead compare and window shift    +55.8     +59.9
slot recycle loop                      +59.5     +64.8
event and hit totals                   +66.3     +70.4
credit inputs                          +93.1     +57.6
one-bit port outputs                   +114.3    +131.3
port output register to pin            +114.3    +131.3
crossbar and stations                  +234.4    +211.3
fill station to macro                  +262.3    +263.3
macro read to bank read register       +556.6    +549.6
AXI input register to fill station     +615.2    +597.6
AXI control inputs                     none      +129.5
index stream inputs                    none      +104.9
index queue to ``idx_ready``           none      +261.9
reset inputs                           +330.1    +163.6
crossings, ``pclk`` to ``clk``         +327.0    +319.9
crossings, ``clk`` to ``pclk``         +652.5    +649.5
whole design                           +55.8     +57.6
=====================================  ========  ============

Only the credit inputs lost much, 35.5 ps, and they are now the worst class: the credit counters of
the delivery logic sit in the south strip at x = 208 to 247 um, while ``cons2_credit`` enters on
the east edge at y = 83.7 um, beside the row, some 140 um of wire away. The reset inputs lost 166 ps but keep 164 ps under their bound. The station
hops did not gain as the plan expected, because port 3's second crossing stays.

Hold
----

The worst hold end is a scan hop into port 3's station registers,
``control.fetch.queue_slot[21]`` to ``port3.station_slice0.q[0]/SI`` (+0.73 ps), and the next are
the fill stations of slice 2 (+0.9 ps). The flow had repaired both to 4 ps or more. The hold
comparison on this run (``make compact-hold-compare``, sign-off's 20 worst fast-corner ends)::

    func  port3.station_slice0.q[0]$_DFF_P_/SI   0.70  5.42  +4.72
    func  fill.station_slice2.q[90]$_DFF_P_/D    0.90  4.34  +3.44
    func  fill.station_slice2.q[12]$_DFF_P_/D    1.00  4.20  +3.20
    flow - sign-off over 20 ends: +0.13 to +4.72 ps

No port path is among them any more. At the input ports the flow now reads less hold slack than
sign-off, not more: the credit inputs +8.6 against +11.0 ps, the AXI control inputs +8.0 against
+9.5 ps and the index data +10.0 against +10.3 ps (the flow's own extraction with the constraints
read again on its wires, against the classes of sign-off's worst path report). In the 1300 MHz grade
the flow had read 5.6 ps more than sign-off at ``scan_in[9]``. The flow picks
``bank3.read_slice1.q[77]`` as the fast corner's reference and sign-off ``port3.crossbar_valid``,
both at the mean of their own extraction. The largest gap has moved to register paths, a scan hop
into port 3's stations and the fill stations of slice 2, where the flow's extraction reads up to
4.7 ps more than sign-off's, more than the 3.9 ps that the 4 ps margin was sized for, so this layout
holds with 0.7 ps. At the worst end the launch clock and the data agree within 1.5 ps, and the gap
is in the capture clock, which sign-off has at 216.0 ps and the flow at 211.4 ps. That register is
clocked through port 3's station clock gate of slice 0, whose subtree reaches registers on both
sides of the row (6 of that slice's station registers lie south of it), so its wires are long and
the two extractions part on them. The fill stations' gap was not traced. With sign-off's own parasitics the flow's
timer and constraints agree within 0.1 ps (path report, whole design +0.8 against +0.7 ps), so the
gap lies in the extraction. A next layout of the derivative should repair hold with 5 ps in
hand.

Own checks
----------

All on this layout, in the working folder:

================================================  ==============================================
Check                                             Result
================================================  ==============================================
placed floorplan check                            16 passed
routed floorplan check                            15 passed (SLVT 4.9%, 23 spare groups, control
                                                  registers within 28.7 um and every register
                                                  within 43.8 um of a group, pin plan 2,807 of
                                                  2,807, row at 37.80 um)
floorplan check on a pin moved by one track       rejected (pin_plan)
scan shift on the routed netlist                  16 chains passed
four-state reset, RTL and routed netlist          34 passed each
bus plan, routed, against its own table           159 of 159 rows
worst path report                                 every class timed, sign-off's slack within
                                                  0.3 ps on register and input paths
hold comparison                                   +0.13 to +4.72 ps (above)
hand-off views (``make compact-handoff``)         every Liberty view within 1.21 ps of the block,
                                                  the five failing cases rejected
================================================  ==============================================

The place stage run again alone, from the same power-grid database into another folder, gave the
same placed DEF and left ``scan_chains.txt``, which the routed netlist's scan check reads, as it was.

Not run
-------

The release run of a clean clone was not made for the derivative in this session, so no figure here
is from one.
