First route
===========

The tree stage's database was routed globally on M2 to M7 with the 25%
capacity reserve of placement, repaired on global routes at both corners,
filled, routed in detail on M2 to M7 with M1 for pin access, and checked for
antennas. M8 and M9 carry only the supply mesh. Each layout stage takes under
a minute here, so the runs below were all taken from the same placed database
(47,102 cells, setup +23.1 ps on ideal clocks).

Constraints read before the tree was marked
-------------------------------------------

The first route read the constraints before the tree was marked as built, so
every port budget counted from the ideal clock edge while the registers sat
about 330 ps behind it::

    global route: before repair
    worst slack max -253.04
    worst slack min -338.36

Repair then spent 7,203 hold buffers on input paths that were only wrongly
constrained. The route stage now marks the tree as built before it reads the
constraints, as the tree stage does before its repair.

Fill
----

Fill placed after the detailed route took 667,096 instances, nearly all of
them half-site fillers, since decaps on finished wires can break spacing. The
fill now goes in before detailed routing, largest decap first, which leaves
about 100,000 instances, and the router routes around their metal.

Port buffers
------------

The first sign-off timing run on a routed layout failed its electrical group
on ports that meet logic with no buffer between::

    fail port_buffers: 95 ports meet logic with no buffer or pad between: apb_paddr[10], apb_paddr[11], apb_paddr[2], apb_paddr[3], apb_paddr[4] and 90 more

These were the APB address decode, the reset gating of the consumer valid,
last and error outputs, the index stream, the AR address and the R control
inputs. The tree stage then put a BUFx4 at each port whose net reached
anything but buffers, inverters and registers. Setup repair took some of them
out again (16 ports failed on the next run), so the net between each port and
its buffer is now kept from repair. The run after that still failed 6 ports,
``rst_n`` and five ``scan_out`` bits, which meet the clear pin of the reset
synchronizer and the last flop of a chain. Registers do not count as buffers,
so every port whose net reaches anything but buffers and inverters now gets
one, 653 in all (the AXI read data inputs among them, which otherwise only
got hold buffers at the later repairs).

Final run
---------

The global route ends with no overflow. 246 gcell edges stand over the
reserved capacity, by 254 tracks in all, and none over the real track count::

    [INFO GRT-9010] 246 gcell edges exceed the adjusted capacity by 254 tracks; all have free tracks.

Setup on global routes lost 27 ps against the placement estimates, and hold at
the fast corner fell to -3.8 ps. Repair won both back, with 2,273 hold buffers,
most of them to keep 3 ps in hand at ends that met narrowly. 99,584 fill
instances went in, and the router cleared its last violations in the sixth
iteration::

    [INFO DRT-0199]   Number of violations = 4771.
    [INFO DRT-0199]   Number of violations = 167.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO LPN-0001] detailed_route: wall 21.50 s, cpu 77.15 s, peak 2111 MB

The kit's technology LEF has no antenna rules, and ``check_antennas`` found 0
net and 0 pin violations.

=================================  =========  ==============  ===========
figure                             tree       global routes   extracted
=================================  =========  ==============  ===========
cells (no fill)                    48,046     50,327          50,327
standard cell area                 7,481 um2  7,661 um2       7,661 um2
hold buffers                       2,166      4,439           4,439
worst setup slack, slow            +34.3 ps   +43.9 ps        +49.9 ps
worst hold slack, fast             +5.6 ps    +7.7 ps         +7.3 ps
total negative slack               0          0               0
overflow (edges over real tracks)  \-         0               \-
router violations                  \-         \-              0
=================================  =========  ==============  ===========

The extracted figures use the platform's extraction rules in the flow's own
session, with both corners loaded. Utilization of the routed core is 57.0%
(cells, taps and macros). On the extracted layout the register clock spread is
35.6 ps at the slow corner and 23.4 ps at the fast one, against 25.6 and 23.8
ps on the tree stage's estimates, and the macro clock leads are 47.4 to 82.4 ps
and 27.6 to 49.2 ps.

Sign-off timing
---------------

The sign-off groups slack, electrical and clocks were run on the final DEF with
a copy of the sign-off configuration, all three passing (42, 13 and 16
items)::

    setup/func/SS   0.05916 ns (at least 0), control.slot_table.burst_done[3]$_SDFFE_PP1P_/QN to control.lookahead.step_index[43]$_SDFFE_PP0P_/D
    hold/func/FF    0.007156 ns (at least 0), port1.station_slice0.q[120]$_DFF_P_/QN to port0.station_slice0.q[51]$_DFF_P_/SI
    port_skew/func/SS/clk   0.015893 ns (at most 0.041665), fill.station_slice0.q[122]$_DFF_P_/CLK at 0.3311, mean 0.347; 0 of 3060 port registers over
    slew/func/TT    31.824 ps (at most 60), control.slot_table.tags[189]$_SDFFE_PP0P_/CLK; 0 of 11775 pins over

=======================  =========  =========  =========
sign-off, function mode  slow       typical    fast
=======================  =========  =========  =========
worst setup slack        +59.2 ps   +150.0 ps  +196.1 ps
worst hold slack         +9.4 ps    +9.6 ps    +7.2 ps
=======================  =========  =========  =========

In shift mode setup has 204 ps of slack at the slow corner and hold the same
figures as in function. The clock latency is 347 ps and the clock skew 34.3 ps
by sign-off's count. Sign-off's slow-corner setup reads 9 ps better than the
flow's own extraction. Paths that touch the SRAMs are estimates, since their
timing views are typical only. The other sign-off groups (placement, routing, grid,
power and IR, drc and lvs among them) were not run on this layout.
