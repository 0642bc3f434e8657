Worst paths and path classes of the signed-off layout
======================================================

The figures here are taken from the layout of commit 46228b7 as timed by the
fourth sign-off run, and they will be taken again on the next layout.

``make path-report`` runs flow/path_report.tcl once for each mode and corner
(function at SS and FF, shift at SS and FF). Each session reads sign-off's own
parasitics (``parasitics/SS.spef`` or ``FF.spef``), the constraints as sign-off
read them (``timing/MODE/CORNER/effective.sdc``), sign-off's copy of the
sequential Liberty views and the routed layout, with propagated clocks, the 5%
derates of the constraints and on-chip variation. The layout tool cannot read
sign-off's own database, so the build's final.odb, from which sign-off took its
DEF, stands in. Every net with a load was annotated from the SPEF (11 drivers
have no parasitics, none of them with a load). The four sessions took 10 s
together at 4 threads, about 2 s each.

Register names below leave out the cell suffix that synthesis appends (for
example ``$_SDFF_PP0_``). Slacks are in ps.

Agreement with sign-off
-----------------------

The script compares its worst slack of each analysis with the least slack in
sign-off's setup.rpt or hold.rpt and stops if they are more than 1 ps apart.
Note that the first path in sign-off's setup.rpt at SS in function mode is the
worst of the path delay group (``rst_n``, +106.4 ps), not the worst overall.

===================  ===========  ========  =====
Analysis             This report  Sign-off  Apart
===================  ===========  ========  =====
function, setup, SS  +47.6        +47.8     0.24
function, hold, FF   +3.6         +3.7      0.07
shift, setup, SS     +106.3       +106.4    0.08
shift, hold, SS      +12.1        +12.0     0.05
shift, setup, FF     +395.9       +395.8    0.06
shift, hold, FF      +3.6         +3.7      0.07
===================  ===========  ========  =====

The five worst paths of every analysis are sign-off's five, in the same order,
each within 0.3 ps. Two differences between the layout tool's timer and
sign-off's showed up on the way.

* The layout tool adds a delay where two inputs of one cell switch together.
  On the look-ahead path from ``control.slot_table.tag_valid[13]`` the net of
  ``_045077_/Y`` drives both A2 and B1 of ``_045079_`` (AO33x2), which costs
  8.4 ps more there. Sign-off's timer has no such term, so the layout tool's
  hooks turn it off for this report. With it left on, ranks 3 to 5 of the
  function setup list are three look-ahead paths at +50.6 to +51.3 ps, and
  the look-ahead class reads +50.6 ps.
* Output delays count from a reference pin at the mean clock arrival. For
  setup the layout tool takes that pin's early arrival and credits the common
  clock path, while sign-off's timer takes its late arrival, and for hold the
  other way round. Every output port path comes out about 22 ps tighter here
  (``cons3_error`` setup +98.8 against +121.0 ps, ``cons3_data[107]`` hold
  +25.4 against +46.6 ps). No setting of the layout tool changes this, so the
  script prints sign-off's slack beside its own wherever sign-off's worst path
  to the same end has the same start. Input delays agree.

Five worst paths
----------------

Function mode, setup at SS. The event totals and the slot recycle loop lead.

====  ======  ==========================================  ========================================
Rank  Slack   Start                                       End
====  ======  ==========================================  ========================================
1     +47.6   control.event_collect.tile_done_held        control.event_collect.tiles_fetched[28]/D
2     +49.0   control.event_collect.pair_hit_held[5]      control.event_collect.hits[11]/D
3     +53.4   control.slot_table.hit_pending[0]           control.window.words[47]/D
4     +53.9   control.slot_table.hit_pending[0]           control.window.words[54]/D
5     +55.6   control.event_collect.pair_hit_held[5]      control.event_collect.hits[15]/D
====  ======  ==========================================  ========================================

Function mode, hold at FF. Shift mode at FF gives the same five paths and
slacks, because hold does not depend on the period and both modes time the
scan inputs.

====  ======  ==========================================  ========================================
Rank  Slack   Start                                       End
====  ======  ==========================================  ========================================
1     +3.6    scan_in[4]                                  count_sync.held_tiles_fetched[2]/SI
2     +5.5    scan_in[2]                                  control.index_queue.intake_data[36]/SI
3     +5.7    scan_in[0]                                  fill.input_slice0.q[120]/SI
4     +6.4    port2.output_slice3.q[97]                   port2.output_slice0.q[0]/SI
5     +6.7    control.slot_table.marked[15]               control.slot_table.use_count[41]/SI
====  ======  ==========================================  ========================================

Shift mode, setup. At 10 ns the core paths have over 7 ns to spare, and the
worst are the reset input's recovery paths under their 800 ps bound.

====  ==========  ==========  ==========  =========================================
Rank  Slack, SS   Slack, FF   Start       End
====  ==========  ==========  ==========  =========================================
1     +106.3      +395.9      rst_n       east_gate_reset_sync.rst_n_out/RESETN
2     +106.3      +395.9      rst_n       east_gate_reset_sync.meta/RESETN
3     +242.5      +475.7      rst_n       north_gate_reset_sync.meta/RESETN
4     +242.5      +475.7      rst_n       north_gate_reset_sync.rst_n_out/RESETN
5     +250.7      +487.0      rst_n       west_gate_reset_sync.rst_n_out/RESETN
====  ==========  ==========  ==========  =========================================

Shift mode, hold at SS.

====  ======  ==========================================  ========================================
Rank  Slack   Start                                       End
====  ======  ==========================================  ========================================
1     +12.1   scan_in[5]                                  crossbar_slice1.port3.q[69]/SI
2     +12.8   scan_in[2]                                  control.index_queue.intake_data[36]/SI
3     +13.7   scan_in[4]                                  count_sync.held_tiles_fetched[2]/SI
4     +19.5   scan_in[0]                                  fill.input_slice0.q[120]/SI
5     +22.5   crossbar_slice2.port2.q[104]                port2.station_slice1.q[9]/SI
====  ======  ==========================================  ========================================

Path classes
------------

Each class is a set of paths named by the registers, macros and ports of the
flat netlist, in function mode. Register ends are D pins, because with
``scan_en`` low the scan input only holds the chain. The last column subtracts
the 75.3 ps that a 758 ps period (1.32 GHz) takes away from every setup path,
port paths included, since their outside delays stay as they are. It is an
estimate, as no run was made at that period.

==================================  ======  ======  ===============================================================================  =========
Class                               Setup   Hold    Worst setup path                                                                 At 758 ps
==================================  ======  ======  ===============================================================================  =========
slot recycle loop                   +53.4   +112.3  control.slot_table.hit_pending[0] to control.window.words[47]                    -21.9
look-ahead compare and allocation   +57.7   +27.5   control.slot_table.tags[35] to control.window.words[182]                         -17.6
macro read to bank read register    +553.5  +107.2  bank0.slice2.macro/rd_out[89] to bank0.read_slice2.q[89]                         +478.2
crossbar and stations               +234.4  +11.2   port3.station_slice0.q[72] to port3.output_slice0.q[72]                          +159.1
port output register to pin         +98.8   +25.4   port3.out_error to cons3_error                                                   +23.5
AXI input register to fill station  +599.6  +12.4   fill.input_slice3.q[78] to fill.station_slice3.q[78]                             +524.3
fill station to macro               +231.4  +11.6   fill.write_bank[0] to bank0.slice0.macro/ce_in                                   +156.1
credit inputs                       +71.8   +26.9   cons3_credit to control.delivery.credit_ok[3]                                    -3.5
crossings, pclk to clk              +328.1  none    apb.base[16] to control.fetch.tile_base_carried[11]                              +328.1
crossings, clk to pclk              +660.9  none    count_sync.held_tiles_fetched[16] to count_sync.tiles_fetched_copy[16]           +660.9
event and hit totals                +47.6   +27.8   control.event_collect.tile_done_held to control.event_collect.tiles_fetched[28]  -27.7
whole design                        +47.6   +3.6    as event and hit totals                                                          -27.7
==================================  ======  ======  ===============================================================================  =========

Sign-off's own slack for the port output class is +121.0 ps for setup and
+46.6 ps for hold on the same paths (see above), which leaves +45.7 ps at
758 ps. Every other figure is within 1 ps of sign-off's slack at the same end
and start. The crossings have no hold check (false path) and their 800 ps bound
does not follow the period. If the bound is brought below a 758 ps period, say
to 750 ps, they keep +278 and +611 ps. The event and hit totals are not one of
the design's named path classes, but they hold its worst path, so they are
listed.

The patterns, as the script prints them, are these.

slot recycle loop
   ``-from [get_cells {control.slot_table.use_count*
   control.slot_table.release_pending* control.slot_table.hit_pending*
   control.slot_table.hit_slot_pending*}] -to [get_pins
   {control.slot_table.tags*/D control.slot_table.tag_valid*/D
   control.slot_table.next_slot*/D control.slot_table.alloc_pending*/D
   control.slot_table.burst_done*/D control.slot_table.fill_count*/D
   control.slot_table.marked*/D control.fetch.alloc_*/D
   control.lookahead.step_*/D control.window.*/D
   control.step_fifo.write_*/D}]``

look-ahead compare and allocation
   ``-from [get_cells {control.window.* control.slot_table.tags*
   control.slot_table.tag_valid* control.slot_table.marked*
   control.lookahead.step_*}] -to [get_pins {control.lookahead.step_*/D
   control.window.*/D control.step_fifo.write_*/D control.slot_table.*/D
   control.fetch.alloc_*/D control.index_queue.out_*/D
   control.event_collect.pair_*/D}]``

macro read to bank read register
   ``-from [get_cells {bank*.slice*.macro}] -to [get_pins
   {bank*.read_slice*.q*/D}]``

crossbar and stations
   ``-from [get_cells {bank*.read_slice*.q* crossbar_slice*.bank_ports*
   crossbar_slice*.port*.q* port*.station_slice*.q*}] -to [get_pins
   {crossbar_slice*.port*.q*/D port*.station_slice*.q*/D
   port*.output_slice*.q*/D}]``

port output register to pin
   ``-from [get_cells {port*.output_slice*.q* port*.out_*}] -to [get_ports
   {cons*_data* cons*_valid cons*_last cons*_error}]``

AXI input register to fill station
   ``-from [get_cells {fill.input_slice*.q*}] -to [get_pins
   {fill.station_slice*.q*/D}]``

fill station to macro
   ``-from [get_cells {fill.station_slice*.q* fill.write_addr*
   fill.write_bank*}] -to [get_cells {bank*.slice*.macro}]``

credit inputs
   ``-from [get_ports {cons*_credit}]``

crossings
   ``-from [get_clocks {pclk}] -to [get_clocks {clk}]`` and the reverse

event and hit totals
   ``-from [get_cells {control.event_collect.*}] -to [get_pins
   {control.event_collect.*/D}]``

The slot recycle loop reaches the window and the step register as well as the
allocation writes, because the free test also stops the look-ahead before a
miss when no slot is free. Its worst path to the tag writes alone is
``control.slot_table.use_count`` to ``control.slot_table.tags`` at +60.0 ps.

Toward 1.32 GHz
---------------

The limiting class is the event and hit totals, which would miss a 758 ps
period by 28 ps. Its worst path is the 32-bit increment of the tiles-fetched
total. ``tile_done_held`` drives four loads and 22.5 fF, and its output reaches
the first gate after 21.9 ps of wire with a 99 ps edge. Then follow 15 levels
of OR, AND and NOR carry logic, every cell LVT, 614 ps from Q to D in all.
The clock costs another 41 ps. The launching flop hangs under ``clkbuf_4_1_0``
(326.3 ps, late) and the capturing one under ``clkbuf_4_9_0`` (278.3 ps,
early), and the two branches share only the root buffer, so pessimism removal
gives back just 7.0 ps. Any of three changes would cover the 28 ps. In the SS
Liberty views, SLVT cells of these types are about 17% faster than LVT, which
is about 100 ps on this chain, and SLVT stands at 4.1% of the cells against a
limit of 25%. A stronger driver on ``tile_done_held`` would cut its 83 ps
clock to output and the 22 ps of slow edge to the first gate. Placing the
counter's flops under one branch of the tree would let pessimism removal take
back most of the 41 ps. The hits total (+49.0 ps) has the same form and takes
the same fixes.

Among the named classes the slot recycle loop is the tightest, 22 ps short of
758 ps, and it cannot take another register, because the requirements fix it
at one cycle. Its worst path runs from ``hit_pending[0]`` through the count of
pending hits on a slot, the free test, the any-free flag and the look-ahead's
stop into the window's shift (``control.window.words[47]``). It has 24 cells
and 644 ps from Q to D, of which only about 15 ps is wire, after 65 ps of clock
to output. The clock costs 20.6 ps (launch at 324.0 ps late under
``clkbuf_4_1_0``, capture at 285.1 ps early under ``clkbuf_4_0_0``, 18.3 ps
given back). The path is deep rather than long. Its first 190 ps (up to
``_045323_``) add up the pending hits on a slot through three XNOR2 in series,
although the free test needs only to know that no pending hit names the slot.
An OR of the decoded lane matches gives that in about three levels, and we
estimate that it would save about half of those 190 ps. That is an RTL change,
and the RTL is frozen. Within the layout, the path's ten LVT cells (268 ps)
would gain about 45 ps as SLVT, which covers the 22 ps. The look-ahead class
(18 ps short) shares the window end and would gain from the same swap. The
credit inputs (4 ps short) lose 48 ps because ``control.delivery.credit_ok[3]``
is clocked that much ahead of the mean arrival that the 450 ps input budget
counts from, so a later clock on the credit registers would do there.

Not run
-------

No run was made at 758 ps, so the last column of the class table is an
estimate that keeps today's layout and repair. The typical corner was not
reported. Classes are defined for function mode only, and the scan paths show
in the shift lists. The script's checks were seen to fail on a sign-off report
whose worst slack was changed to +30.0 ps, on a pattern that names no
register, on a class between registers that have no path, and on a SPEF with
one loaded net taken out. These inputs are not yet kept as test cases. All
macro paths rest on the typical-only SRAM views with their 10% derate, so their
figures are estimates.
