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

The global route ends with no overflow. 259 gcell edges stand over the
reserved capacity, by 274 tracks in all, and none over the real track count::

    [INFO GRT-9010] 259 gcell edges exceed the adjusted capacity by 274 tracks; all have free tracks.

Setup on global routes lost 25 ps against the placement estimates, and hold at
the fast corner fell to -8.2 ps. Repair won both back, with 2,209 hold buffers,
most of them to keep 3 ps in hand at ends that met narrowly. 99,451 fill
instances went in, and the router cleared its last violations in the sixth
iteration::

    [INFO DRT-0199]   Number of violations = 4715.
    [INFO DRT-0199]   Number of violations = 143.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO LPN-0001] detailed_route: wall 12.28 s, cpu 68.21 s, peak 2141 MB

The kit's technology LEF has no antenna rules, and ``check_antennas`` found 0
net and 0 pin violations.

=================================  =========  ==============  ===========
figure                             tree       global routes   extracted
=================================  =========  ==============  ===========
cells (no fill)                    47,984     50,202          50,202
standard cell area                 7,467 um2  7,653 um2       7,653 um2
hold buffers                       2,085      4,298           4,298
worst setup slack, slow            +36.2 ps   +55.6 ps        +61.2 ps
worst hold slack, fast             +5.3 ps    +7.8 ps         +7.3 ps
total negative slack               0          0               0
overflow (edges over real tracks)  \-         0               \-
router violations                  \-         \-              0
=================================  =========  ==============  ===========

The extracted figures use the platform's extraction rules in the flow's own
session, with both corners loaded. Utilization of the routed core is 57.0%
(cells, taps and macros). On the extracted layout the register clock spread is
38.6 ps at the slow corner and 26.1 ps at the fast one, against 21.9 and 21.7
ps on the tree stage's estimates, and the macro clock leads are 55.8 to
82.0 ps and 32.2 to 51.1 ps.
