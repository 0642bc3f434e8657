Design review
=============

The architecture was reviewed before any design work by working concrete cases through it: area and
pin counts against the floorplan, budgets across boundaries and corners, the clock and power plans
and the design's own hazards. The first review found R1 to R11. A second review of the fixed plan
found the six cases S1 to S6. A review of the interface specification after release 1.0 found E1, and
the testbench of its fix found E2, which release 1.2 fixes in metal only on spare cells. E3 lists what
the spare plan leaves weak, and E4 a hazard noticed while E2 was fixed. The plan of the 1300 MHz grade
(specification, section 1300 MHz grade) was reviewed by moving each path class of the 1.2 layout by
64 ps (G1 to G5), and then by a reviewer with no part in it, given the requirements, the grade's
limits and the specification (G6 to G13). G14 and G15 were found while the grade was built. The
plan of the compact derivative (specification, section Compact derivative) was checked against the
released layout's floorplan, channel trial, worst paths and port 3 trial (C1 to C3), and then
reviewed by a reviewer with no part in it, given the requirements, the derivative's limits and the
specification (C4 to C9). The plan of release 3.1 (specification, section Reset-domain crossings)
was reviewed by working each reset alone through each handshake edge by edge (D1 to D4), and the
fix itself by a reviewer with no part in it, given the requirements, the specification and the fix,
who found the reset-assertion races D5 to D8. Every fix is part of the specification and the
interface specification.

Testbench runs are named by their ``+test=`` value, and every run named below passes on the RTL with
``LOOKAHEAD`` 6. The Murphi models are ``slot_protocol`` and ``scheduler``; both pass at the sizes
their notes give, and each catches its seeded fault. The layout runs, sign-off
runs included, are recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - At ``LOOKAHEAD`` 2 the step A,A,A,A with A missing resolves over two cycles. Lanes 0 and 1
       allocate slot X, lanes 2 and 3 hit X in the next cycle and add a second use. The single job
       finishes once, X keeps a use for ever, and after 16 such steps intake stops. X,Y,X,Y does the
       same at ``LOOKAHEAD`` 4
     - high
     - A step register holds each lane's slot and each job's mask, new indices are also compared
       with the resolved lanes of their own step, and each (step, slot) pair adds one use
     - ``sharing`` (A,A,A,A and X,Y,X,Y over more than 16 tiles), ``scheduler`` at ``LOOKAHEAD`` 2
       and 4, and the seeded double count
   * - R2
     - With whole slots in one bank, a fill closes that bank for 64 cycles. In the multicast stream
       A,B,C,A,D,E the fill of E lands in A's bank and all four ports idle for 64 cycles while three
       banks are unused
     - high
     - Beats are striped over the banks, so the fill and every reader move one bank per cycle and a
       job can follow its own fill two beats behind
     - ``workload`` (``tile_interval_cycles``, ``port_rate_beats_per_cycle``), ``fill_conflict``.
   * - R3
     - The testbench sees only the ports, so the six-cycle latency and the one-cycle recycle had no
       observable start event and could not be measured
     - high
     - The interface states the offsets (R beat to grant, grant to port, allocation to ARVALID), and
       each figure is defined from port events
     - ``workload`` (``portN_latency_cycles``, spread 0), ``recycle`` (``slot_recycle_cycles``).
       The RTL assertion of the six-edge depth holds in every run
   * - R4
     - At ``LOOKAHEAD`` 6 starting from lane 3 of word w, the look-ahead needs words w, w+1 and w+2,
       and w and w+2 sit in the same single-read macro. The loop from macro output through the
       compare back to the macro address was also about 600 ps on top of the macro's 240 ps
     - high
     - Registered macro outputs refill a three-word window of flip-flops, and the macro addresses
       depend only on the window's fill and the queue pointers
     - placement runs (window and look-ahead paths meet), ``random`` and ``sharing`` (windows that
       straddle words)
   * - R5
     - Clearing the enable, writing a new base and setting the enable takes about 72 cycles, while 128
       queued steps take over 8,000 to drain. Capturing the base on the enable's rise fetched the old
       stream's tiles from the new base with no error
     - high
     - The core enters the enabled state only when the enable is 1 and it is idle, and captures the
       base and clears the tags then
     - ``reenable`` (enable cleared, base written and enable set within 100 cycles in mid-traffic).
   * - R6
     - With the slot FIFO advancing on RLAST, RLAST on beat 41 left beats 42 to 63 unfilled and the
       jobs waiting for ever. Advancing by count shifted every later burst into the wrong slot. A
       beat with no AR outstanding was written into a live tile
     - high
     - The FIFO advances on RLAST only. An early RLAST marks the tile and counts it filled, a 64th
       beat without RLAST marks it and later beats are dropped until RLAST, and a stray beat is
       dropped and flagged
     - ``axi_errors`` (each of the three), ``slot_protocol``
   * - R7
     - A registered ``idx_ready`` stayed high at the edge where ``rst_n`` fell, so a word handed over
       then was lost. Credits sent in the synchronizer's cycles after release were ignored, which can
       leave an array with two buffers and no credit, stalling every port. ``apb_pready`` was not held
       during ``presetn``
     - high
     - The synchronizer output gates every valid and ready output at once, the core leaves reset on
       the third edge and the interface says nothing earlier is taken, ``apb_pready`` is low during
       ``presetn``, and the sequencer, router and arrays share ``rst_n``
     - ``core_reset`` and ``apb_reset`` (each reset alone in mid-traffic, and words, credits and APB
       accesses in each of the first four cycles after release)
   * - R8
     - Status and the error index lived in the core and crossed as levels. After ``presetn`` the
       status read the old error again, a second error was invisible, and the 16-bit index could be
       read torn
     - medium
     - Sticky bits and the error index live in the ``pclk`` domain, are set through a handshake with
       held data and are cleared by writing one. The counters are core totals whose copies
       ``presetn`` clears
     - ``apb_reset`` and ``axi_errors`` (an error, ``presetn`` alone, a status read, a clear and a
       second error)
   * - R9
     - At sign-off's power (the macros' Liberty power plus 4.5 and 1.5 mW each, about 212 mW, 4.1
       W/mm2) and with each rail's bumps 50 um apart, the kit's measured case scales to a drop of 3.3
       to 6.5% against the 2.5% limit
     - high
     - Each macro is clocked only when accessed, bumps are taken as 16 um pads on a 40 um grid with
       the sources under the pads, an M8 and M9 mesh of at least 40% cover over via arrays, and the
       17.5 mV is split between mesh, vias, M5 and rails
     - IR analysis of the first floorplan with estimated power (9.0 mV on VDD and 11.2 mV on VSS,
       against 17.5 mV), and sign-off's drop on the routed layout with sources at the bump sites
       (7.7 mV, 1.1%)
   * - R10
     - 16 macros, eight 6 um channels and a 10 um column need 325.5 um against the planned 322 um
       core, and with any core margin a 2:1 core gives a die of about 1.98:1
     - high
     - The die is 2:1, the core area comes from 56% utilization, the row must fit across the core,
       and the channel width comes from a global-route trial before the outline is fixed at RTL freeze.
       The port 2 and 3 registers may sit at the strips' east ends
     - global-route trial of the channel widths (3.0, 4.3 and 6.0 um all route, 4.3 um taken),
       placement runs (die 334.80 x 167.40 um, 56.3%), the ``die_aspect`` goal
   * - R11
     - The limit of 100,000 cells passes a synthesized netlist of up to 150,000 cells, twice the
       customer's 50,000 as placed
     - medium
     - None. The limit is a ceiling at twice the estimate, because synthesis settings alone move the
       count by half. The count as placed is reported at each synthesis and placement, and
       ``LOOKAHEAD`` is set to come nearest 50,000
     - cell counts in the run records from the first synthesis, and the ``LOOKAHEAD`` trial (47,683
       cells placed at 6)
   * - S1
     - A word with all four lanes 16'hFFFF has no job, so a step made from it would enter the step FIFO
       and never have a last grant. It would block the FIFO's head and stop every port
     - high
     - Such a word is discarded when it is resolved and never enters the step FIFO
     - ``sharing`` (single words and runs of them), ``scheduler``
   * - S2
     - An array whose reset is released a few cycles before the block's sends its first credit while
       the block is still in reset. The credit is lost, and an array with one or two buffers can stall
       its port for ever
     - high
     - Arrays send their first credit no earlier than 16 cycles after their own reset release
       (integration rule)
     - ``core_reset`` (array resets released up to 3 cycles apart from the block's, first credit 16
       cycles after)
   * - S3
     - With beat i of slot s in bank (s+i) mod 4, the bank of beat 0 depends on the slot. At every
       tile boundary the fill and each reader jump to a new phase and can meet again, so a port that
       reads resident tiles while fills run loses a cycle at tile boundaries and falls below one beat
       per cycle
     - medium
     - Beat i of every slot is stored in bank i mod 4, so the fill and all readers keep their phase
       across tiles. Every last beat is then in bank 3, and at most one job finishes per cycle
     - ``fill_conflict`` (each port's rate while fills run), ``workload``
   * - S4
     - A 64th beat without RLAST counts the tile filled, its jobs finish and its use count reaches
       zero. The slot was then free and could be reallocated while the rest of the old burst was still
       arriving, and those late beats were written into the new tile as if clean
     - high
     - A slot is free only when its use count is zero and its burst is done (RLAST accepted)
     - ``axi_errors`` (64 beats without RLAST, then a late RLAST, with a miss waiting for the slot),
       ``slot_protocol`` with the seeded bug
   * - S5
     - Software rewrites a tile in memory while a valid copy is resident. The next step that names it
       hits the old copy, which is delivered without any error
     - medium
     - None in hardware, because the block cannot see memory writes. Software must clear the enable,
       wait for STATUS.busy to read 0 and set the enable again before the index is sent again, which
       clears every tag (integration notes, section Software)
     - ``reenable`` (without the sequence the old copy may arrive, with it the new one)
   * - S6
     - With a toggle handshake, a reset of one side alone leaves the two toggles different. The other
       side then sees an event that never happened, with stale or zero data
     - medium
     - A four-phase handshake with request and acknowledge idle at 0, each side reset by its own
       reset, and the data held by the core until acknowledged. ``rst_n`` never creates an event, and
       an event already reported can be reported again after ``presetn``, as the interface states
     - ``core_reset`` and ``apb_reset`` (exactly one error, then each reset alone, and no false
       event)
   * - E1
     - A burst with RRESP SLVERR marks tile A, then a burst with an early RLAST marks tile B before
       software reads. STATUS shows both kinds, and ERROR_INDEX shows B, since every report loaded it
       and the core's pending report kept its last tile. The index of the first fault is lost
     - medium
     - Release 1.1 (ECO): a report keeps its first marked tile, and ERROR_INDEX loads only when no
       tile bit of STATUS stays set after the edge, a write at that edge included
     - ``first_fault`` (fails on release 1.0), the 17 mutants of ``make eco-mutants``
   * - E2
     - ``rst_n`` pulses low for 4 core cycles just after a tile is marked, cutting its report in
       flight. The APB side, which ``rst_n`` does not reset, answers the cut report after the core's
       release, and the core takes that answer as the acknowledge of its first new report (a stray
       beat at edge 3), which is lost
     - low
     - Release 1.2 (metal only, on spare cells): after each core reset the core reads the
       acknowledge as high for 64 cycles, counted by a seven-bit settle count, so a late acknowledge
       of the cut report finds no request. Release 1.1 asked for ``rst_n`` low for at least 5
       ``pclk`` cycles instead
     - ``first_fault``, its core reset part (234 trials, pulses from 0.4 of a core cycle through the
       handshake, every report after the release must arrive, none before edge 67; fails on release
       1.1), and the 18 mutants of ``make fix-mutants``
   * - E3
     - The spare plan leaves these fixes out of reach in metal: one that needs a clock gate (no spare
       ICG), more than 12 flops within 40 um of one place (3 groups), or SLVT speed (every spare is
       LVT). The datapath strips have one row of groups at 60 um, so a datapath register can be 50 um
       from its nearest group, and a new flop hangs from an existing leaf, which adds its wire to that
       leaf's latency (the fix of E2 took 14 ps of setup from paths launched on its leaf). Spare flops
       are on no scan chain until a fix uses them, and unused spares are untested
     - low
     - Accepted for this block: the plan holds a counter, a compare, a synchronizer and a gated load
       near every control register, which covers the faults found so far
     - routed floorplan check (spare count, places and reach), the fix of E2
   * - E4
     - ``rst_n`` falls while the APB side captures a report. The held set is reset at a core edge that
       is asynchronous to the ``pclk`` edge that captures it, so STATUS and ERROR_INDEX can take a
       mix of the report's bits and zeros
     - low
     - Release 3.1 (metal only, on the routed database of the compact derivative): the held set has
       no reset and is loaded only as the request rises, and after a core reset the settle count
       keeps the core from sending for 64 cycles, longer than a capture can still be pending at
       80 MHz. A fall of ``rst_n`` within the spread of ``core_rst_n`` across the core's flops can
       still reload it (D5)
     - ``make reset-crossing`` (its ``rst_n`` rounds on the report), ``core_reset`` with the rounds
       of release 3.1, and the sign-off of level ``kvg-compact-eco``
   * - G1
     - The grade's limits bound every ``set_max_delay`` at 750 ps. The constraints put 800 ps on both
       crossing directions and on ``rst_n`` and ``presetn``, so a grade that lowers only the
       crossings fails the constraint check in both modes
     - minor
     - One bound (``path_bound``, 750 ps in ``constraints/kvg_1300_grade.sdc``) serves the crossings
       and the reset inputs
     - sign-off's constraint checks on ``kvg-1300`` (early sign-off in CI, and the grade's sign-off:
       ``max_delays_ns`` 0.75)
   * - G2
     - The worst consumer output of 1.2 is ``cons2_error`` (+114.3 ps in sign-off, +77.9 ps in the
       layout tool's timer), not a 512-bit row (+155 ps). At 769 ps that is about +50 and +14 ps
     - minor
     - The one-bit outputs ``consN_valid``, ``_last`` and ``_error`` are a class of their own in the
       plan and the worst path report, with their registers beside the pins
     - the class "one-bit port outputs" of the grade's worst path report
   * - G3
     - The event and hit totals (+66.3 ps) and the credit inputs (+93.1 ps) come to about +2 and
       +29 ps at 769 ps, and a tighter control cluster could push them below zero
     - minor
     - Both are watched from placement on, and the scheduler keeps the placer's own cluster
     - the classes "event and hit totals" and "credit inputs" of the grade's worst path report
   * - G4
     - A lower ``LOOKAHEAD`` would gain time but changes the netlist, when misses are seen and the
       value that software reads back, so the grade would not be the function of 1.2
     - minor
     - ``LOOKAHEAD`` stays at 6, and the grade's netlist is synthesized from the RTL of release 1.2
     - sign-off's equivalence of the grade's netlist with that RTL (``equiv``), ``make grade-equiv`` in CI
   * - G5
     - The locked goals hold the die's area and aspect but no pin, so a grade with a moved pin would
       sign off and then not fit the chip floorplan built from the abstract of 1.2
     - minor
     - The grade places its pins from a table of the release 1.2 layout, and ``flow/compare_pins.py``
       compares the outline and every pin's direction, layer, shape and order
     - ``make grade-pins-placed`` and ``make grade-pins-fails`` (one pin moved by 0.144 um) in CI,
       ``make grade-pins`` on the two abstracts in ``make signoff``
   * - G6
     - The flow's extraction reads up to 3.9 ps more hold slack than sign-off on input port paths, and
       the flow kept 2 ps. The grade's first sign-off missed hold at FF by 0.87 ps from ``scan_in[0]``
       to ``fill.input_slice0.q[12]``, which the flow read at +2.2 ps
     - high
     - The grade repairs hold with 4 ps in hand (``grade/settings.tcl``)
     - the grade's sign-off (hold at FF in both modes), ``make grade-hold-compare``
   * - G7
     - The plan claimed 170 ps or more for the AXI and index paths from the 1.2 data buses, but the
       AXI control inputs and ``idx_valid`` feed the scheduler through logic and had no class. On the
       grade's first layout ``m_axi_rlast`` to ``control.fetch.burst_head[3]`` read +82.7 ps,
       ``idx_valid`` to ``control.index_queue.intake_data[60]`` +86.9 ps, and ``rst_n`` to the reset
       synchronizers +93.8 ps where moving 1.2 by the new bound predicted +280.1 ps
     - medium
     - The plan lists the AXI control, index and reset inputs as classes read from placement on, and
       the worst path report has all three
     - the classes "AXI control inputs", "index stream inputs" and "reset inputs" of the grade's worst
       path report
   * - G8
     - After a core reset the core waits 64 cycles before it reads the acknowledge. The worst case is
       four ``pclk`` edges and three core cycles, 52.3 ns at 80 MHz, while 64 cycles at 769 ps are
       49.2 ns, so the grade no longer covers the 80 MHz that the integration notes allow
     - medium
     - The function stays that of 1.2. The integration notes ask the grade for ``pclk`` of 86 MHz or
       faster (85.3 MHz is the edge)
     - ``make grade-pclk-limit`` (in the grade's checks and CI): a unit bench of the event crossing
       after a core reset passes the grade at 86 MHz and release 1.2 at 80 MHz, and fails the grade
       at 80 MHz by the rule and at 40 MHz by lost events; the rule's edge was 84.0 MHz for the
       grade (run record grade_1300_time_limits)
   * - G9
     - Sixteen slots keep the full rate while the memory latency stays below about 950 cycles, which
       is 790 ns at 1.2 GHz but 731 ns at 1.3 GHz. A channel with 760 ns holds a slot for 1,056 cycles
       at 769 ps, one tile every 66 cycles
     - medium
     - The specification and the integration notes give the grade's limit as 731 ns
     - ``make grade-memory-latency`` (in the grade's checks): a copy of the testbench whose workload
       takes its latency by plusarg keeps 64.0 cycles a tile at 950 cycles (730.7 ns) and not at
       1,000 (66.6); the full rate held to 955 cycles, 734.6 ns (run record
       grade_1300_time_limits)
   * - G10
     - ``make signoff`` signed off only the four layouts of the release 1.2 chain, so a clean run
       could pass while the grade fails
     - medium
     - ``make signoff`` runs the grade's sign-off and checks with the chain's, and the pin
       comparison of the two abstracts after all of them
     - the release run of release 2.0: SIGNOFF PASS for all five layouts and every check passed
       but the spare database's listed bus miss, in 161 minutes (run record release_2_0)
   * - G11
     - The grade's checks named a bus plan table that did not exist, and the table of 1.2 is off by
       the period (port 1 output, slice 2: +155.4 ps in 1.2, about +91 ps at 769 ps)
     - medium
     - ``doc/bus_plan_1300.rst``, written by ``make grade-bus-plan`` from the grade's signed-off run
     - ``make grade-check-bus-plan`` in CI, ``make grade-bus-plan-routed`` in the grade's checks
   * - G12
     - The core reset part of ``first_fault`` sweeps delays up to 96 and pulses up to 100 core
       cycles, sized for 833 ps. At 769 ps that is 73.8 and 76.9 ns, short of the handshake's
       roughly 80 ns, so resets in its last 6 ns are not tried
     - minor
     - The locked testbench stays as it is. A copy of it with the sweep widened to 108 cycles and
       pulses up to 110 (``tests/cases/reset_sweep_1300.patch``) runs on the grade's RTL. At the
       required 100 MHz the settle count covers four ``pclk`` edges and three core cycles with 6.9 ns
       to spare (G8)
     - ``make grade-reset-sweep`` in the grade's checks (279 trials, every bench run passes; not run
       on the RTL of release 1.1)
   * - G13
     - The SLVT estimate (about 15% with an all-SLVT scheduler) left out the 4.5% of SLVT cells that
       1.2 already has (19.4% with them), and repair can go past any such figure: the grade's first
       runs reached 28.5%
     - minor
     - The plan quotes 19.4% as an estimate and rests on the checks
     - the place stage's stop at 25%, the routed floorplan check's ``slvt_share``
   * - G14
     - The plan gave "input registers at their pins" as the fix for the credit inputs, but the credit
       counters of ``kvg_delivery`` take the pins directly, and a register would change the credit
       timing at the pins
     - minor
     - The plan says that the counters take the pins and that no tighter cluster is made
     - the class "credit inputs" of the grade's worst path report
   * - G15
     - The grade's first constraint files sat in a folder of their own and sourced the common file
       from the folder above, which synthesis may not read. It synthesized with no clock, and the
       layout missed by 44 to 74 ps however it was repaired
     - high
     - The grade's constraint files stand beside the common file
     - runs (first runs of the 1300 MHz grade): placed slack -44.1 ps without the clock, +37.6 ps with it
   * - C1
     - Holding all of port 3 north sends 768 east-bound bits of ports 2 and 3 across the north strip
       at slice 3's west edge, on 1,229 tracks of M4 and M6 (62%) against about 650 on 1,426 (46%)
       in release 1.0, so the 847 gcell edges that stood above 75% there would overflow (x 1.37).
       Port 2's registers beside the row cannot be fed down the 8.96 um column, which has about 245
       usable M5 and M7 tracks
     - high
     - Port 3's placement and the row's height are chosen by global-route trials on the new
       outline, free placement first, then the row one or two 2.16 um steps lower, with port 2's
       bits beside the row counted with port 3's
     - runs (row height and port 3 trials): every placement routed globally without overflow; the
       row stays at the rule with free placement (203 port 3 registers south, two crossings)
   * - C2
     - The outline was locked as "at most 49,750 um2", which allows a smaller die later, while the
       chip reserves exactly one box. No smaller 2:1 die holds the row with 4.32 um channels and the
       8 um column (a core of 309.96 um against 310.08 um needed)
     - medium
     - The die is 315.36 x 157.68 um, the limits hold its area to 49,720 to 49,732 um2, and the
       channel stays 4.32 um
     - sign-off's ``die_area_um2`` and ``die_aspect`` goals on ``kvg-compact``; the floorplan
       check's ``outline``
   * - C3
     - The derivative took the first grade's hold margin of 2 ps, while the flow's extraction reads
       up to 3.9 ps more hold slack than sign-off on paths from input ports (the 1300 MHz grade's
       first sign-off missed by 0.87 ps at ``scan_in[0]`` with 2 ps in hand)
     - medium
     - Hold is repaired with 4 ps in hand, the minimum port delays count from the fast corner's
       reference register, and the hold comparison runs on every sign-off of the level
     - sign-off's hold at FF in both modes on ``kvg-compact`` (run 13, +0.73 ps at a scan hop, where
       the flow read +5.4 ps); ``make compact-hold-compare`` in ``make signoff``
   * - C4
     - ``north_gate_reset_sync`` counts as a control register. Placed beside the north pins of the
       port 0 and 1 control bits (x about 161.3 um, 1.2 um under the core top) it lies 26.7 + 15.7 =
       42.4 um from the nearest north spare group on this die, beyond the 40 um reach
     - medium
     - None to the spare plan, which stays that of release 1.2. Where the register lands is the
       placer's, and the reach is held on every placed and routed layout; the derivative's keeps
       28.7 um for every control register, and the trial one step lower failed it (43.5 um at a slot
       tag), which is one reason it was not taken
     - ``spare_reach`` of ``make compact-check-floorplan`` (CI) and of the routed check in
       ``make signoff``
   * - C5
     - On this die the port band (10.8 um) is wider than the east column (8.96 um), so the region
       that holds port 3 north got a reversed column box, which opened a 1.84 um sliver of the south
       strip beside port 3's output band and could pull its stations south again
     - medium
     - The column joins the region only where the column is wider than the band
     - runs (row height and port 3 trials): the region stopped placement for another cause (it
       closes the north strip to every other cell), and no layout uses it
   * - C6
     - The routed stages and the hold comparison read the constraints right after the database,
       before clocks are propagated and wires estimated or extracted, so the fast corner's reference
       register, and the shared one, were picked on delays that sign-off never sees
     - medium
     - With ``port_reference_with_wires`` (set for the derivative only) the routed stages and the
       hold comparison read the constraints again once the wires are in. ``write_sdc`` showed that
       the timer keeps a reference pin for the minimum delays and another for the maximum
     - run 13 (run records, sign-off of the compact derivative): at the input ports the flow now
       reads 0.3 to 2.4 ps less hold slack than sign-off, where the 1300 MHz grade's flow read
       5.6 ps more; ``make compact-hold-compare`` in ``make signoff``
   * - C7
     - The worst path report had no class for the index queue's ``read_sequence`` to ``idx_ready``,
       the 1300 MHz grade's worst path, which the plan lists
     - minor
     - A class "index queue to idx_ready" is added
     - ``make compact-path-report``
   * - C8
     - The plan put the one-bit port output registers in the port bands, but the bands hold only
       the data registers and are removed after placement
     - minor
     - The plan says that the placer places them, as in release 1.2
     - the class "one-bit port outputs" of ``make compact-path-report``
   * - C9
     - The plan scaled the drop by area (about 15.5 bumps a rail for 17.5), but the 40 um grid
       centred on the die gives 16 bumps a rail on both dies
     - minor
     - The plan keeps 8.7 mV (1.24%) as the budget and counts the bumps of this outline; the supply
       points are generated for it (``make compact-power-sources``)
     - sign-off's ``ir`` check on ``kvg-compact`` (run 13: 10.2 mV, 1.45%, above the 8.7 mV of the
       plan, with its peak in the east column)
   * - D1
     - The first plan of release 3.1 only took the reset off the held totals. The core raises the
       acknowledge at 0 ns on held totals of 0x1234, and the APB side is due to take them at its
       ``pclk`` edge at 25 ns. ``rst_n`` low from 20.9 to 21.2 ns clears the acknowledge, the APB
       request stays high, and the core reloads the held totals with its cleared totals at edge 5
       after the release, at 25.0 ns, the very edge that takes the copy. TILES_FETCHED can then read
       a value that the core never held
     - high
     - Release 3.1: the held totals have no reset, and after a core reset ``count_sync`` neither
       loads nor acknowledges until the settle count has run out. The held totals then keep their
       value for at least 53.3 ns after the fall, while a pending take comes within three ``pclk``
       periods (37.5 ns at 80 MHz)
     - ``make reset-crossing`` (its ``rst_n`` rounds on the counter copies), ``core_reset`` with the
       rounds of release 3.1, and the sign-off of level ``kvg-compact-eco``
   * - D2
     - The first plan let ``presetn`` alone keep BASE, which then had no reset at all. After
       power-up a read of BASE returns X, and an enable without a BASE write drives X on
       ``m_axi_araddr[39:12]``
     - medium
     - BASE keeps its reset value of 0, and ``presetn`` clears it one ``pclk`` edge after it clears
       the enable (``reset_seen``)
     - ``make reset-crossing`` (its power-up round reads BASE in four states), and
       ``make compact-eco-reset-x`` and ``make compact-eco-reset-x-netlist`` for the control outputs
       after both resets on the patched RTL and netlist. Neither of these two reads BASE
   * - D3
     - The plan placed the BASE window at the enable write, where the entry follows within three
       ``clk`` cycles and BASE cannot change before the next ``pclk`` edge. The real window is the
       end of a drain. Software has cleared CTRL.enable, rewritten BASE and set the enable again, and
       ``presetn`` falls 1.5 ns before the ``clk`` edge at which the core becomes idle, with a ``pclk``
       edge at that instant. The entry captures BASE as it is cleared, and the words taken before the
       core sees the enable fall are fetched from a mix of BASE and 0. A test built to the first
       wording passes on release 3.0
     - medium
     - Release 3.1 clears BASE at the second ``pclk`` edge of the reset, at least one ``pclk``
       period after ``presetn``, and the core sees the enable fall within three ``clk`` edges. The specification
       describes the drain case, and the integration notes give the rule for releases up to 3.0
     - ``make reset-crossing`` (its BASE rounds place ``presetn`` against the end of a drain with
       CTRL.enable at 1), ``apb_reset`` with the rounds of release 3.1, and the sign-off of level
       ``kvg-compact-eco``
   * - D4
     - The APB side captures a report at edge P and raises the acknowledge. ``presetn`` falls before
       P + 1, so STATUS and ERROR_INDEX do not take the report, while the acknowledge has been high
       for 10 ns and the core drops it. The report never appears after the release, and the window is
       one ``pclk`` period in every report
     - medium
     - Release 3.1: the acknowledge rises at the edge at which STATUS takes the report, and the APB
       side does not capture again while ``event_valid`` is high. A report cut before that edge
       still has its request standing and is taken again after the release. Only the APB reset's
       skew between the acknowledge and STATUS at that edge was left, and D8 closes it
     - ``make reset-crossing`` (its ``presetn`` rounds on the report) and ``apb_reset`` with the
       rounds of release 3.1
   * - D5
     - A report is in flight at 80 MHz (SLVERR at tile 0x0AAA), the APB side's synchronized request
       is high, and an early RLAST at 0x0BBB waits in the pending set. ``rst_n`` falls 50 ps before a
       ``clk`` edge and clears the request there, while ``core_rst_n`` reaches the settle count and
       the pending set 150 ps later, so they keep their values at that edge. At the next edge the core
       sees the request low, the settle count run out and no acknowledge, and sends. The held set is
       reloaded one core cycle after the fall, and the APB side takes the early RLAST at 0x0BBB in
       place of the report in flight. If that edge falls in the capture window, STATUS and
       ERROR_INDEX take a mix of the two
     - low
     - Release 3.1: a flop without reset, ``request_before``, follows the request and holds ``send``
       off for one edge after the request falls, so ``send`` never sees a request cleared by a reset
       that the settle count missed. It took one spare flop and one OA21. With the same skew the APB
       side takes the report in flight
     - ``make reset-skew`` (case ``d5_report_rst_n``, the reset delivered to the request and to the
       pending set and settle count at different times), which fails without the fix (``make
       reset-skew-fails``). A zero-delay RTL run gives every flop the reset at the same instant and
       cannot show it
   * - D6
     - A second ``rst_n`` falls 50 ps before edge 67 of a first, the edge at which the core loads the
       held totals for the waiting APB request and raises the acknowledge. The load enable contains
       ``core_rst_n``, so flops that see the reset first keep their bits, while the acknowledge, which
       the reset reaches 150 ps later, still rises for one core cycle. A ``pclk`` edge 0.4 ns later
       catches it, and HITS reads 0x00002345 for 60 ns, neither the 0x00012345 held before the first
       reset nor the 0x00000002 after it
     - low
     - Release 3.1: the held totals load on registered terms only, without ``core_rst_n``. A flop
       without reset, ``acknowledge_before``, follows the acknowledge and holds the load off for one
       edge after the acknowledge falls, so a reset that clears the acknowledge before the settle
       count cannot let a load in while a take is pending. With the same skew HITS reads a total that
       the core held
     - ``make reset-skew`` (case ``d6_count_rst_n``), which fails without the fix
   * - D7
     - ``presetn`` pulses low for 100 ps, ending 50 ps before a ``pclk`` edge. The synchronizer output
       stays low through that edge and the next, but it reaches ``reset_seen`` 200 ps after the fall,
       so ``reset_seen`` misses the first edge and is set only at the second, where BASE already needs
       it. BASE is never cleared and reads 0x1234567 after the release instead of 0. Release 3.0
       clears it at the second edge
     - low
     - Release 3.1: BASE clears at every edge at which ``reset_seen`` is set and CTRL.enable is low,
       whatever the reset's level. That is one edge after an edge that saw the reset, at least one
       ``pclk`` period after the enable fell even where the enable takes the reset an edge after
       ``reset_seen``, and in this case edge 3 after the release, before a write can complete at
       edge 4. The interface specification gives edge 3 as the latest
     - ``make reset-skew`` (case ``d7_base_presetn``), which fails without the fix
   * - D8
     - ``presetn`` falls 50 ps before the ``pclk`` edge at which STATUS takes a report, and the APB
       reset reaches the acknowledge 150 ps later than STATUS. STATUS is cleared at that edge while
       the acknowledge rises, the core drops the report, and it never appears after the release.
       This is the skew that the specification leaves of D4
     - low
     - Release 3.1: the acknowledge rises one ``pclk`` edge after STATUS has taken the report. A
       flop ``taken`` follows ``event_valid``, and the APB side does not capture while it is set. A
       race at the acknowledge's edge then meets a report that is already in STATUS, which
       ``presetn`` clears as it clears every report there. With the same skew the report arrives
       after the release
     - ``make reset-skew`` (case ``d8_report_presetn``), which fails without the fix
