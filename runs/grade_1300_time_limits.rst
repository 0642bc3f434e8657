Limits in time of the 1300 MHz grade (design review G8 and G9)
==============================================================

Two rules of the design are counted in core cycles but serve a time: the settle count of 64 cycles
after a core reset, which must outlast the APB side's acknowledge of a report that the reset cut
(specification, section Control), and the sixteen slots, which keep one tile every 64 cycles only
while the memory's read latency stays below about 950 cycles (specification, section Size
estimate). The specification's section 1300 MHz grade turns them into 86 MHz for ``pclk`` and
about 731 ns for the memory. The locked testbench runs ``pclk`` at 10 ns and sets the memory
latency in cycles, so neither limit was tested until these runs. Both targets were run on
2026-12-22 in the working tree, on the grade's RTL copy (release 1.2's RTL, so the same event
crossing as release 1.2), with the simulator and sign-off version 1.6d.

Event crossing after a core reset: ``make grade-pclk-limit``
------------------------------------------------------------

``tests/event_handshake_tb.sv`` is a unit bench of ``kvg_event_sync`` behind the core's reset
synchronizer, as in ``kvg``. Each trial sends one report, cuts it with a core reset of 0.4 core
cycles at a delay after the request rises (0 to six ``pclk`` periods in 0.25 ns steps) and at one of
eight phases of ``pclk``, and raises a new event in the first core cycle after the synchronized
release. It checks two things in every trial:

- function: the new event reaches the APB side exactly once, and the cut report at most once;
- the rule: the APB side's acknowledge of the cut report falls at least one ``pclk`` period plus
  three core cycles before the settle count ends. The ``pclk`` period stands for a request
  synchronizer that resolves one edge late, which a simulation cannot show; the three core cycles
  are the acknowledge synchronizer's.

The target runs the grade at 86 MHz and release 1.2 at 80 MHz, each of which must pass, and the
grade at 80 MHz, which must fail by the rule alone, and at 40 MHz, which must lose events. The
periods of the core come from the constraints. The summary lines of the target's run::

    event handshake: core 0.7692 ns, pclk 11.628 ns: 2240 trials, 0 lost, 0 duplicated, 0 short of the rule, worst margin 15.16 ns against 13.94 ns
    event handshake: core 0.8333 ns, pclk 12.500 ns: 2408 trials, 0 lost, 0 duplicated, 0 short of the rule, worst margin 16.67 ns against 15.00 ns
    event handshake: core 0.7692 ns, pclk 12.500 ns: 2408 trials, 0 lost, 0 duplicated, 186 short of the rule, worst margin 12.51 ns against 14.81 ns
    event handshake: core 0.7692 ns, pclk 25.000 ns: 4808 trials, 15 lost, 0 duplicated, 3262 short of the rule, worst margin -24.99 ns against 27.31 ns

A sweep of the same bench by hand found the edges (each line one run):

=============  ============================  ==================================  ======================
Core period    Last ``pclk`` within the rule  First ``pclk`` short of the rule   Events first lost
=============  ============================  ==================================  ======================
769.2 ps       11.9 ns (84.0 MHz)            12.0 ns (83.3 MHz)                  25 ns (none at 24 ns)
833.3 ps       12.9 ns (77.5 MHz)            13.0 ns (76.9 MHz)                  27 ns (none at 25 ns)
=============  ============================  ==================================  ======================

The bench's edges lie below the specification's 85.3 MHz for the grade and 80 MHz for release 1.2:
the specification's count of four ``pclk`` edges and three core cycles is the more cautious, by
1.3 MHz and 2.5 MHz. The limits given to users stay 86 MHz and 80 MHz. In simulation the crossing
lost a report only with ``pclk`` at 25 ns (40 MHz) for the grade, none at 24 ns, and at 27 ns
(37 MHz) for release 1.2, none at 25 ns: there the stale acknowledge rises after the core has sent
its next request. The rule's edge lies about a factor of two above those.

Memory latency: ``make grade-memory-latency``
---------------------------------------------

``tests/cases/workload_latency.patch`` makes a copy of the grade's testbench whose workload run
takes its memory latency from ``+workload_latency`` (24 cycles otherwise, as in the locked bench).
The target runs the workload at the grade's period through the sign-off command's bench check,
and ``tests/tile_interval.py`` reads the tile interval of each run: at 950 cycles (730.7 ns) the
workload must keep one tile every 64 cycles, and at 1,000 cycles (769.2 ns) must not::

    PASS run.test=workload,period_ns=0.7692,workload_latency=950.log: one tile every 64.000 cycles
    FAIL run.test=workload,period_ns=0.7692,workload_latency=1000.log: one tile every 66.635 cycles, more than 64

Runs of the same copy by hand at other latencies, each through the bench check at the grade's
period (every bench run passed; the interval is the bench's figure):

=================  ===========  ======================
Latency (cycles)   Time (ns)    Cycles a tile
=================  ===========  ======================
24                 18.5         64.000
900                692.3        64.000
950                730.7        64.000
955                734.6        64.000
960                738.4        64.240
965                742.3        64.539
970                746.1        64.838
975                750.0        65.138
980                753.8        65.437
1,000              769.2        66.635
1,056              812.3        69.988
=================  ===========  ======================

The full rate holds to 955 cycles, 734.6 ns at the grade's period, just above the 731 ns that the
specification and the integration notes give. Each extra cycle of latency then costs 0.06 cycles a
tile, as one slot's hold over sixteen slots predicts. Release 1.2's limit of about 790 ns is the same
count of cycles at 833.3 ps; it was not run.

A weakness of the locked testbench found on the way
---------------------------------------------------

A copy of the grade's testbench with ``pclk`` set by a plusarg (not kept) failed its ``apb_reset``
run at 11.628 ns and 12.5 ns: "apb_reset, one error: STATUS bit 1 never set". It passed at 9, 10,
10.5 and 11 ns, and release 1.2's period failed the same way at 12.5 ns. A trace of the AXI read
addresses showed the cause in the bench, not the design: tile ``0x0210``, which the run's random
words draw from, was fetched again at the new base while the words left after the enable's clear
drained, so it was resident when the run planned its fault on it, and the run's read of that tile
hit and raised no error. How many words are left depends on the APB timing, so the scenario holds
only near the 10 ns ``pclk`` of the locked bench. The locked bench is not changed; its other eleven
runs passed at 11.628 ns.
