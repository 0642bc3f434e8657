Worst paths and path classes of the signed-off layout
======================================================

The figures here are those of the layout of commit cc6bc2a as timed by sign-off
run 6, the recorded whole run on which release 1.0 rests (``make path-report``
inside ``make signoff``). The release run repeated them on the same layout.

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
worst of another path group (a crossing under its bound, +327.0 ps), not the
worst overall.

===================  ===========  ========  =====
Analysis             This report  Sign-off  Apart
===================  ===========  ========  =====
function, setup, SS  +55.8        +56.0     0.16
function, hold, FF   +1.6         +1.6      0.03
shift, setup, SS     +327.0       +327.0    0.03
shift, hold, SS      +6.3         +6.2      0.10
shift, setup, FF     +517.5       +517.6    0.06
shift, hold, FF      +1.6         +1.6      0.03
===================  ===========  ========  =====

The five worst paths of every analysis are sign-off's five, in the same order,
each within 0.3 ps. Two differences between the layout tool's timer and
sign-off's showed up on the way.

* The layout tool adds a delay where two inputs of one cell switch together.
  On the layout of run 4 a look-ahead path had one net on both A2 and B1 of
  an AO33x2, which cost 8.4 ps more there. Sign-off's timer has no such
  term, so the layout tool's hooks turn it off for this report.
* Output delays count from a reference pin at the mean clock arrival. For
  setup the layout tool takes that pin's early arrival and credits the common
  clock path, while sign-off's timer takes its late arrival, and for hold the
  other way round. Every output port path comes out 20 to 40 ps tighter
  here (``cons2_error`` setup +77.9 against +114.3 ps, ``cons3_data[37]``
  hold +16.7 against +36.0 ps). No setting of the layout tool changes this, so the
  script prints sign-off's slack beside its own wherever sign-off's worst path
  to the same end has the same start. Input delays agree.

Five worst paths
----------------

Function mode, setup at SS. The look-ahead's window shift and the slot
recycle loop lead.

====  ======  ==========================================  ========================================
Rank  Slack   Start                                       End
====  ======  ==========================================  ========================================
1     +55.8   control.window.words[40]                    control.window.words[64]/D
2     +57.7   control.window.words[40]                    control.window.words[14]/D
3     +59.5   control.slot_table.use_count[0]             control.slot_table.tags[138]/D
4     +59.8   control.slot_table.use_count[0]             control.slot_table.tags[139]/D
5     +60.3   control.slot_table.use_count[0]             control.slot_table.tags[140]/D
====  ======  ==========================================  ========================================

Function mode, hold at FF. Shift mode at FF gives the same five paths and
slacks, because hold does not depend on the period and both modes time the
scan inputs. Four of the five are scan hops between two leaves of the tree
that the reorder of the chains could not avoid.

====  ======  ==========================================  ========================================
Rank  Slack   Start                                       End
====  ======  ==========================================  ========================================
1     +1.6    port3.station_slice0.q[108]                 bank1.read_slice1.q[12]/SI
2     +2.1    crossbar_slice0.bank_ports[5]               crossbar_slice0.port2.q[101]/SI
3     +2.1    bank0.read_slice2.q[8]                      crossbar_slice2.port2.q[0]/SI
4     +2.2    port0.station_slice1.q[68]                  port1.station_slice1.q[119]/SI
5     +2.4    scan_in[4]                                  count_sync.held_tiles_fetched[2]/SI
====  ======  ==========================================  ========================================

Shift mode, setup. At 10 ns the core paths have over 7 ns to spare, and the
worst are a crossing and the reset input's recovery paths under their 800 ps
bound.

====  ==========  ==========  ============================  =========================================
Rank  Slack, SS   Slack, FF   Start                         End
====  ==========  ==========  ============================  =========================================
1     +327.0      n/a         apb.base[16]                  control.fetch.tile_base_carried[11]/D
2     +330.1      +517.5      rst_n                         east_gate_reset_sync.rst_n_out/RESETN
3     +330.2      +517.6      rst_n                         east_gate_reset_sync.meta/RESETN
4     +332.1      +525.5      rst_n                         north_gate_reset_sync.rst_n_out/RESETN
5     +332.1      +525.5      rst_n                         north_gate_reset_sync.meta/RESETN
====  ==========  ==========  ============================  =========================================

At FF the fifth is ``west_gate_reset_sync.meta`` at +540.4 ps, and the
crossing is not among the five.

Shift mode, hold at SS.

====  ======  ==========================================  ========================================
Rank  Slack   Start                                       End
====  ======  ==========================================  ========================================
1     +6.3    scan_in[1]                                  fill.station_slice0.q[11]/SI
2     +7.0    scan_in[2]                                  control.index_queue.intake_data[36]/SI
3     +8.2    scan_in[4]                                  count_sync.held_tiles_fetched[2]/SI
4     +8.9    m_axi_rlast                                 control.event_collect.event_early_last/D
5     +10.4   crossbar_slice2.port0.q[82]                 port2.station_slice1.q[90]/SI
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
slot recycle loop                   +59.5   +114.6  control.slot_table.use_count[0] to control.slot_table.tags[138]                  -15.8
look-ahead compare and allocation   +55.8   +27.6   control.window.words[40] to control.window.words[64]                             -19.5
macro read to bank read register    +556.6  +107.2  bank1.slice2.macro/rd_out[90] to bank1.read_slice2.q[90]                         +481.3
crossbar and stations               +234.4  +7.4    crossbar_slice2.bank_ports[7] to crossbar_slice2.port3.q[23]                     +159.1
port output register to pin         +77.9   +16.7   port2.out_error to cons2_error                                                   +2.6
AXI input register to fill station  +615.2  +4.7    fill.input_slice1.q[49] to fill.station_slice1.q[49]                             +539.9
fill station to macro               +262.3  +14.2   fill.write_bank[0] to bank0.slice0.macro/addr_in[2]                              +187.0
credit inputs                       +93.1   +25.9   cons2_credit to control.delivery.credits[14]                                     +17.8
crossings, pclk to clk              +327.0  none    apb.base[16] to control.fetch.tile_base_carried[11]                              +327.0
crossings, clk to pclk              +652.5  none    count_sync.held_hits[12] to count_sync.hits_copy[12]                             +652.5
event and hit totals                +66.3   +29.9   control.event_collect.pair_hit_held[5] to control.event_collect.hits[15]         -9.0
whole design                        +55.8   +1.6    as look-ahead compare and allocation                                             -19.5
==================================  ======  ======  ===============================================================================  =========

Sign-off's own slack for the port output class is +114.3 ps for setup and
+36.0 ps for hold on the same paths (see above), which leaves +39.0 ps at
758 ps. Every other figure is within 1 ps of sign-off's slack at the same end
and start. The crossings have no hold check (false path) and their 800 ps bound
does not follow the period. The event and hit totals are not one of the
design's named path classes; they held the worst path of run 4 and are kept in
the list. The AXI class's hold (+4.7 ps) is the price of the fill input
registers' earlier clock (hold repair record).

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

The limiting class is the look-ahead compare and allocation, which would miss
a 758 ps period by about 20 ps; the slot recycle loop follows at 16 ps. The
worst path starts at ``control.window.words[40]``, one lane's index in the
window, and ends at the window's shift (``control.window.words[64]``). It has
24 cells and 652 ps from Q to D after 68.6 ps of clock to output, and only
about 25 ps of it is wire. The first six cells (an inverter, a
rebuffer that fans the index out to 14 compares, XOR2, AO221, NOR2 and AND4,
about 170 ps) compare the lane with a slot tag. Then follow the lane and slot
reductions and the choice of the window's next words (AND4, OAI21, AOI22 and
AO332 stages). The clock costs 14 ps: the launching flop is clocked at
326.5 ps under ``clkbuf_leaf_95`` and the capturing one at 286.9 ps under
``clkbuf_leaf_103``, and the two branches part below ``clkbuf_4_0_0``, so
pessimism removal gives back 25.6 of the 39.6 ps.

The layout alone would not give the 10%. The five cells of the compare are
LVT, and as SLVT (about 17% faster in the SS views) they would gain about
23 ps; the rest of the path is SLVT already. Putting the window's registers
under one branch of the tree would take back most of the 14 ps of clock. That
is about 37 ps of the 76 ps that 1.32 GHz takes from every path. The rest needs
the RTL. The compare of the window's lanes against the slot tags can be made a
cycle earlier, from the words that the window will hold, and registered as a
hit vector, with a bypass for the one tag that the allocation writes in the
same cycle; that takes the first six cells (about 170 ps) out of this path. A
look-ahead of 4 instead of 6, which the requirements allow, would shorten the
reductions too (13 ps at placement in the look-ahead trial). The slot recycle
loop's path (``use_count[0]`` to ``tags[138]``) is fixed at one cycle by the
requirements and would need the same kind of change to the free test, which
adds up the pending hits on a slot where an OR of the lane matches would do.
The RTL is frozen, so none of this is done.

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
