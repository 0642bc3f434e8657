Isthmus-KVG specification
=========================

Isthmus-KVG gathers the key and value tiles that a block-sparse attention mask keeps and hands them to
four query-tile matrix arrays. It reads tile indices from the attention sequencer, fetches each
missing tile from one HBM3E channel over AXI4, keeps up to 16 tiles in an SRAM slot buffer and sends
every tile to the arrays that asked for it. When several arrays need the same tile in the same step,
the tile is read once and multicast to all of them.

The chip carries 32 instances, one per HBM3E channel, and this document covers one instance,
implemented flat in ASAP7. The core clock is 1.2 GHz (833 ps) because one channel's 64 data bits at
9.6 Gb/s deliver exactly one 64-byte beat per cycle. A tile is 32 tokens by 128 dimensions of FP8
E4M3, which is 4 KB or 64 beats, so the sustained rate the design is built for is one tile fetched
every 64 cycles, with each consumer port taking one beat per cycle.

The ports, registers and every cycle offset that can be observed at the pins are given in the
interface specification. The integration notes cover what the surrounding chip must provide.


Function
--------

Data flow
~~~~~~~~~

The attention sequencer streams 64-bit index words on a valid/ready interface. Each accepted word is
written into an index queue of two SRAM macros, which holds 128 words (512 indices) of look-ahead.
The scheduler reads the queue through a small window of flip-flops, compares the coming indices with
the tags of the 16 slots, counts how many pending jobs use each slot and allocates at most one free
slot per cycle. Every allocation issues one AXI4 read burst. The returning beats are written into the
slot buffer, and a per-bank arbiter reads them back out through a crossbar to the four consumer
ports, under the control of tile credits from the arrays.

.. table:: Main structures

   ====================  ======================================================================
   Structure             Contents
   ====================  ======================================================================
   Index queue           2 ``fakeregfile_64x64`` macros, 128 words of 4 indices
   Window                3 words (12 indices) in flip-flops
   Slot table            16 slots: tag, valid, marked, burst done, use count, fill count
   Step FIFO             16 resolved steps
   AR queue, slot FIFO   up to 16 queued ARs, 16 outstanding reads
   Slot buffer           4 banks of 4 ``fakeram_256x128`` macros, 16 slots of 64 beats
   Crossbar              per port and 128-bit slice, one 4-to-1 choice of the banks
   Consumer ports        4 ports of 512 bits, each with a 5-bit credit counter
   ====================  ======================================================================

Steps and jobs
~~~~~~~~~~~~~~

Lane p of an index word (bits 16p+15 to 16p) names the tile that consumer port p needs next, or holds
16'hFFFF when port p needs nothing in that step. Tiles are therefore numbered 0 to 65534. One word is
one step. The lanes of a step that carry the same index form one job, and the job's port mask is the
set of those lanes. A step with k distinct indices (not counting 16'hFFFF) has k jobs.

For example, the word with lanes (7, 7, 12, 16'hFFFF) is one step with two jobs: tile 7 for ports 0
and 1, read once and multicast, and tile 12 for port 2. Port 3 skips the step. A word whose four lanes
are all 16'hFFFF has no job and is discarded when it is resolved, so it never occupies the step FIFO.

Every port receives its jobs in step order. A job starts when every port in its mask has had the last
beat of its previous job granted and holds a tile credit, and starting takes one credit from each of
those ports. Jobs of one step with disjoint masks start independently, so in the example above port 2
does not wait for ports 0 and 1.

Index queue and window
~~~~~~~~~~~~~~~~~~~~~~

Accepted words alternate between the two queue macros, even words in macro 0 and odd words in macro
1, 64 words in each. The macros' outputs are registered and refill a window of three words in
flip-flops beside the scheduler. Because each macro can be read once per cycle, the window can take
up to two words in one cycle.

The macros' read addresses are computed from the queue pointers and from how full the window is, and
never from the look-ahead result of the same cycle. We did this because a loop from macro output
through the compare and back to the macro address would cost about 600 ps of logic and wire on top of
the macro's 240 ps clock to output. Three words are needed because the look-ahead can take up to six
indices starting at lane 3 of a word, which reaches into the word after next.

Look-ahead and slot table
~~~~~~~~~~~~~~~~~~~~~~~~~

Each cycle the look-ahead takes the next ``LOOKAHEAD`` indices of the window in step and lane order.
``LOOKAHEAD`` is a parameter of the top, allowed from 2 to 6 and set to 6. Lanes holding 16'hFFFF
count towards the ``LOOKAHEAD`` indices and resolve at once as "no job". Every other index is compared
with the 16 slot tags, with the other indices of the same cycle and with the lanes of its own step
that were resolved in earlier cycles. A tag matches only while it is valid and not marked.

Resolution runs in order. It stops before the second distinct miss of the cycle, where a distinct
miss is an index that matches no tag and no index resolved earlier in the same cycle or step, so at
most one slot is allocated per cycle. It also stops before a miss while no slot is free, and before
the first lane of a new step while the completed step cannot enter the step FIFO.

A step is assembled in a step register that holds each lane's slot and each job's port mask. Equal
indices of one step always join one job, however many cycles the step takes to resolve, and each
(step, slot) pair adds exactly one use to the slot. An index of a later step that names a slot
already in use adds a use of its own. The use count therefore equals the number of unfinished jobs
that name the slot, at most 17 (16 steps in the FIFO and one being assembled), and it is held in five
bits.

The first distinct miss of a cycle takes one free slot. It writes the tag, sets valid, clears marked,
burst done and the fill count, sets the use count to one plus any other use resolved onto the same
slot in that cycle (for example the next step's lane with the same index), and queues an AR.

A slot is free when its use count is zero, its burst is done (the beat with RLAST has been accepted)
and it is not hit in the same cycle. The tag of a free slot stays valid, so a later step that asks for
the same tile revives it with a hit and no fetch. The allocator picks the first free slot after the
one it allocated last, starting at slot 0 after reset and after each entry into the enabled state.

The burst-done condition matters when a burst ends badly. A tile whose 64th beat arrives without RLAST
counts as filled and its jobs can finish, but more beats of its burst are still on their way. If the
slot were reallocated at that point, those late beats would be written into the new tile, so the slot
is held until RLAST has been accepted.

Slot recycle
~~~~~~~~~~~~

The use count is decremented in the cycle in which a job's last beat is granted, and a slot whose
count reaches zero can be allocated in the next cycle, as the customer's requirements, section
Targets, ask. This is a one-cycle loop and the deepest logic in the design, about 20 levels. It runs
from the read grant to the count register, then from the count register through the free test and
the round-robin choice to the tag and count writes.

Because beat i of every slot is stored in bank i mod 4, every last beat is read from bank 3, so at most
one job finishes per cycle and the count update needs only one decrement.

Fetch
~~~~~

Every allocation queues one AR for the whole tile, at the captured tile base plus the index times
4 KB. ARs are issued in allocation order with one ID, so the R beats return in the same order, and a
slot FIFO of 16 entries, pushed at each AR handshake, maps every beat to its slot. RREADY is high
whenever the core is out of reset, so the fill never stalls the channel.

Each slot counts its filled beats, and the slot FIFO advances on a beat with RLAST only, so whatever a
burst does wrong, the beats of later bursts still land in their own slots. A burst that breaks the
rules marks its tile, and the interface specification, section AXI read channel, gives the outcome of
each case. Two of them need care inside the block. An early RLAST counts the tile as filled, so its
jobs finish instead of waiting for beats that never come. After a 64th beat without RLAST the rest of
the burst is dropped until its RLAST, and the slot stays out of use until then.

A marked tile is masked from the tag compare. Jobs that already name it are delivered with the error
on their last beat, and a later step that needs the same index misses and fetches it again into
another slot. Each of these events is reported to the APB side, with the tile index for the tile
errors.

Slot buffer
~~~~~~~~~~~

The slot buffer has four banks, each built from four ``fakeram_256x128`` macros, one macro per
128-bit slice of the 512-bit beat. Macro (bank b, slice s) holds bits 128s+127 to 128s. Beats are
striped across the banks, and beat i of slot s is stored in bank i mod 4 at word {s, i[5:2]}. Each bank
thus holds a quarter of every slot.

Each bank serves one access per cycle and the fill write has priority. A continuous fill moves to the
next bank every cycle, and so does every reader, so while a fill runs three banks are left for reads.
A reader that meets the fill on a bank waits one cycle and is then out of phase with it. Because the
bank of a beat does not depend on the slot, a fill and the readers keep their phase from one tile to
the next, and a job can follow its own fill two beats behind.

Read arbitration and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each started job asks for its next beat i once that beat is filled (fill count above i). Each bank
grants its oldest requesting job, ordered by step and then by the lowest port in the job's mask. A
granted read moves through six registers. Every port in the job's mask sees the beat in the same
cycle, because all ports' pipelines have the same depth:

.. table:: Read pipeline (grant in cycle c)

   ==========  ==============================================================
   Edge        Register loaded
   ==========  ==============================================================
   end of c    1, bank address register
   end of c+1  2, SRAM read
   end of c+2  3, read register (one per macro, above its channel)
   end of c+3  4, crossbar register (per port and slice)
   end of c+4  5, station
   end of c+5  6, port output register at the pins
   ==========  ==============================================================

The fill passes two registers, the AXI input register and the fill station under each slice, and
is written at the third edge after the beat is accepted. In the cycle before the write, grants to the
bank being written are blocked, because a read granted then would reach the SRAM at the same edge as
the write. The offsets that follow at the pins are stated in the interface specification, section
Cycle offsets. The customer's requirements, section Targets, allow at most six
cycles from a granted read to the port output register, and this pipeline uses exactly six.

A port's next job can be granted in the cycle after its previous job's last grant, so a port takes
one beat every cycle across tile boundaries as long as credits and filled beats are there.

Credits
~~~~~~~

Each consumer port has a credit counter that counts up to 31. Every credit pulse from the array adds
one credit and every job start takes one. A credit stands for one tile, so an array with two tile
buffers holds at most two credits outstanding. The exact rules, including overflow, are in the
interface specification, section Credits.

Control
~~~~~~~

The APB registers live in the ``pclk`` domain, so an APB access never waits on the core. The core has
two states, disabled and enabled, and is disabled after reset.

The control enable crosses to the core through a two-flop synchronizer. The core leaves the enabled
state as soon as the synchronized enable is 0. Intake then closes, and every word already accepted is
still fetched and delivered. The core enters the enabled state only when the synchronized enable is 1
and the core is idle, and at that moment it captures the tile base, clears every tag's valid bit and
restarts the round-robin pointer at slot 0. Idle means that the index queue, window, step register
and step FIFO are empty, no AR is queued and the slot FIFO is empty, so no read is outstanding. The
read pipeline may still be emptying, which is harmless.

Waiting for idle protects the queued steps. Clearing the enable, writing a new base and setting the
enable again takes about 72 core cycles over APB, while 128 queued steps take over 8,000 cycles to
drain. If the base were captured on the enable's rise, queued indices of the old stream would be
fetched from the new base with no error.

The same rule covers a tile that software rewrites in memory. A resident copy keeps taking hits, so
software must clear the enable, wait for the busy bit to read 0 and set the enable again before the
sequencer sends that index again (see the integration notes, section Software).

Error events (the three tile flags, stray beats and credit overflows, with the index of the marked
tile) are collected in the core into a pending set and sent to the ``pclk`` domain through a
four-phase handshake, and the core holds their data until the handshake completes. The pending set
keeps the index of its first marked tile, and the APB side loads ERROR_INDEX only while no tile
error bit of STATUS is set, so ERROR_INDEX names the first fault of a group (release 1.1, made as an
ECO on the routed database of release 1.0).

A core reset can cut a report whose request the APB side has not yet seen fall, and the APB side then
still acknowledges that report after the core's release. So that the core does not take this late
acknowledge for the acknowledge of its next report, it reads the acknowledge as high for 64 cycles
after each core reset, counted by a seven-bit settle count that stops when its top bit is set. The
64 cycles cover the worst case at 100 MHz: three ``pclk`` edges for the request synchronizer to see the
request low, one for the acknowledge to fall and three core cycles for the acknowledge synchronizer,
42.5 ns in all against 53.3 ns (release 1.2, made in metal only on spare cells). Events raised
meanwhile wait in the pending set, so none is lost. The count is long enough for a ``pclk`` down to
80 MHz.

The APB side
requests copies of the two core totals (tiles fetched and hits) through a second four-phase
handshake, continuously, so the copies are at most some tens of ``pclk`` cycles old.

Resets
~~~~~~

The core reset ``rst_n`` and the APB reset ``presetn`` are active low, asserted asynchronously and
released through two-flop synchronizers. Every other register resets synchronously on the
synchronizer's output. The synchronizer output falls together with the reset input, and the top gates
``idx_ready``, ``m_axi_arvalid``, ``m_axi_rready`` and every ``consN_valid``, ``consN_last`` and
``consN_error`` with it, so no port takes or offers a transfer from the moment the reset is asserted.

``rst_n`` alone clears the whole core: queue, window, step register, step FIFO, tags, use and fill
counts, credits, AR queue, slot FIFO and read pipeline, the counter totals and pending error events.
Outstanding reads are forgotten. The APB registers keep their values, and the core starts disabled
and takes the enable and base again as described under Control.

``presetn`` alone returns the APB registers, sticky status bits, error index and counter copies to
their defaults and holds ``apb_pready`` low. The enable then reads 0, so the core leaves the enabled
state and drains. The core's totals are not cleared by ``presetn``.

The edge-by-edge behaviour after each reset is given in the interface specification, section Resets.
What one reset alone does to the crossings between the two clocks, and what release 3.1 changes
there, is in section Reset-domain crossings.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Every flip-flop except those of the reset synchronizers is a scan flip-flop (``SDFH``, whose only
output is inverted). The synchronizer flip-flops are non-scan cells with an asynchronous reset. The
flip-flops are stitched by location into 16 chains, ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to
14 shift on ``clk`` and chain 15 on ``pclk``, and no chain ends on the first stage of a
synchronizer. With about 10,500 flip-flops the ``clk`` chains are about 700 long, so one load at the
100 MHz shift clock takes about 7 us. Once the clock tree is built, each chain is reordered so that
flops on one leaf of the tree that lie near each other on the chain follow each other, because a
shift hop between two leaves sees their skew in its hold check.

Clock gates are ``ICGx1_ASAP7_75t_L`` cells behind the wrapper ``kvg_clock_gate``. There is one per
128-bit data register group, enabled by that group's load, and one per macro clock, enabled by the
macro's access, about 90 in all. ``scan_en`` drives the test enable of every gate and holds every
macro's chip enable and write enable off, so shift neither reads nor writes the SRAMs. Valid, last and
error bits stay outside gated groups, so they are defined from the first cycle after reset.

Model checking
~~~~~~~~~~~~~~

The slot protocol is model-checked in Murphi at the smallest size at which requests collide. The
model ``slot_protocol`` covers the messages between look-ahead, slot table, AXI, read grants and job
completion, in which a message that a state does not expect is an error. The model ``scheduler``
follows the scheduler pipeline cycle by cycle with all its tables, at ``LOOKAHEAD`` 2 and 4. Its
window holds one index word, so 4 is the widest look-ahead it can tell apart, and the chosen value 6
behaves there as 4 does. Both check ownership (no slot is reallocated while in use or before its
burst is done, and a beat is written only into the slot at the head of the slot FIFO), data, order
and freedom from deadlock. The models' notes give their sizes, what they leave out and their
results. ``make model`` runs them.

Neither model found a fault in these rules. Writing them settled the following points, which the
design follows:

- Out of reset every slot counts as burst done, so an empty slot is free.
- A slot counts as hit in a cycle when any index that the look-ahead sees in that cycle matches its
  tag, whether or not that lane resolves. Counting only resolved lanes would make resolution depend
  on itself.
- A complete step that finds the step FIFO full waits in the step register. Retiring a step does not
  make room for a new entry in the same cycle.
- An R beat is looked up in the slot FIFO as it stood before the edge at which the beat is accepted.
  A beat that arrives in the same cycle as the first AR handshake after the slot FIFO was empty is
  therefore a stray beat, dropped and flagged, and its RLAST does nothing. A first model that let
  such a beat open the new burst closed that burst one beat early.


Memories
--------

.. table:: Macros

   =====================  =====  =============  ============================================  ===========================
   Macro                  Count  Size (um)      Pins                                          Use
   =====================  =====  =============  ============================================  ===========================
   ``fakeram_256x128``    16     16.72 x 84.00  267 signals, all on the west edge in M4 at    slot buffer, bank b slice s
                                                0.288 um pitch, read data low, write data in
                                                the middle, address and clock at the top
   ``fakeregfile_64x64``  2      8.36 x 28.00   all on the west edge in M4                    index queue
   =====================  =====  =============  ============================================  ===========================

The macro area is 16 x 1,404.5 + 2 x 234.1 = 22,940 um2. The kit gives these macros typical views only
(218 ps clock to output, 50 ps setup and hold), so every timing figure on a macro path is an
estimate and carries a 10% derate, which makes the clock to output 240 ps. The kit's own simulation
model of ``fakeram_256x128`` ORs writes into the array and its ``fakeregfile_64x64`` model has the
wrong ports, so we use our own models of both.


Floorplan
---------

The figures in this section are to be fixed at RTL freeze from the first synthesis and the pin-access
trial. Until then they are estimates derived from the cell count in section Size estimate.

Outline
~~~~~~~

The die, not the core, is twice as wide as it is tall. Utilization is the standard-cell area (scan
flip-flops and taps included) plus the macro area, over the core area, measured on the placed scan
netlist before the clock tree. The customer's requirements set it at 56% to start with, because die
cost is multiplied by 32 instances.

With a cell area A and a core margin m on every side, the core area is (A + 22,940) / 0.56 and a 2:1
die makes the core width equal to twice the core height plus 2m. The margin is 2.16 um (eight rows).
The last column is the room left across the core after the macro row with 6.048 um channels and an
8 um east column:

.. table:: Outline against cell area (56% utilization, 2.16 um core margin)

   =============  =============  =============  =============  ===========  ==========
   Cell area um2  Core area um2  Core (um)      Die (um)       Strip (um)   Spare (um)
   =============  =============  =============  =============  ===========  ==========
   5,500          50,785         320.9 x 158.3  325.2 x 162.6  37.1         -3.0
   6,000          51,678         323.7 x 159.7  328.0 x 164.0  37.8         -0.2
   6,500          52,571         326.4 x 161.1  330.7 x 165.4  38.5         2.5
   7,000          53,464         329.2 x 162.4  333.5 x 166.7  39.2         5.3
   =============  =============  =============  =============  ===========  ==========

We expect 6,000 to 7,000 um2 of cells, which gives a core of about 325 x 161 um. The strip height is
what is left above and below the macro row, (core height - 84) / 2.

Macro row and channels
~~~~~~~~~~~~~~~~~~~~~~

Two slot macros stacked would be 168 um tall, more than the core, so the 16 slot macros form one row
across the middle of the core. They are paired into eight units of (macro in R180, channel, macro in
MX). Both macros of a unit then face the channel with their pins, and in both the read data pins are
at the north end. Units 2s and 2s+1, counted from the west, hold slice s (banks 0 and 1, then banks 2
and 3), so everything that handles one 128-bit slice stays local to two units.

The row is 16 x 16.72 = 267.5 um of macros plus eight channels. Each channel must take the M4 stubs
and the vias of two facing columns of 267 pins and carries pin escapes only, so it is blocked to
placement. With channels of 6.048 um (126 M5 tracks) the row is 315.9 um, which fits a 56% core for
any cell area above about 4,600 um2. With an 8 um east column for the port 2 and 3 registers it is
323.9 um, which fits above about 6,050 um2. If the first synthesis gives less, we drop the column and
put those registers at the east ends of the strips before we lower the utilization. The channel width
comes from a global-route trial of the macro pins at two or three widths, and the narrowest width
that routes without overflow is taken. Each channel's mouth keeps room for about five hold buffers on
every macro input that enters from the south.

Signals cross the row north to south on M5 and M7 and east to west on M6, which the macros leave free.
No repeater can sit over the row, so a path that crosses it must cover the 84 um unbuffered.

Strips
~~~~~~

The north strip, about 38 um tall, holds the read registers above each channel, the crossbar and
crossbar registers above each slice, the stations, and the port 0 and 1 output registers along the
north edge. The south strip holds the AXI input register and the fill station under each slice, the
scheduler (window, look-ahead, slot table, delivery, arbiter and AR issue) at the centre near the AR
pins, and the index queue macros at the west end with their pins facing east. The port 2 and 3
output registers sit at the east end (in the east column or at the ends of the strips). The placer is
free to put a crossbar or station register of port 2 or 3 on either side of the row, and it puts about
120 of port 3's registers of slices 0 to 2 in the south strip, so that port 3 crosses the row twice.
Those hops keep over 200 ps of setup slack. A region that held them in the north strip crowded it so
much that the scheduler missed setup at placement. The APB
registers are left to the placer, which puts them in the south-west beside the scheduler that most of
their paths reach; their pins stay on the upper part of the west edge, well inside the 4 ns budget.

At 56% the strips are only about a quarter full of cells, because the macros take most of the
utilization. The room goes to the wide buses, the repair and hold buffers and the stations. The macro
clock lead covers the macros' 50 ps hold, so the macro inputs need no hold buffers in the end; the
channel mouths keep the room that was planned for them.

Pins
~~~~

.. table:: Pins by edge

   ======  =====  ===============================================================================
   Edge    Pins   Contents and order
   ======  =====  ===============================================================================
   North   1,032  consumer ports 0 and 1. Each slice's 128 bits of port 0 and of port 1 sit above
                  that slice, so the order is by slice (integration notes, section Pins)
   East    1,032  consumer port 2 in the upper half, port 3 in the lower half
   South   561    AXI. ``m_axi_rdata`` bits 128s+127 to 128s under slice s, the AR channel, the
                  R control bits, ``clk`` and ``rst_n`` at the centre
   West    182    index stream in the lower part, scan in the middle, APB with ``pclk`` and
                  ``presetn`` in the upper part
   ======  =====  ===============================================================================

The east edge is the tightest. Its 1,032 pins on about 165 um need one pin every 0.16 um. Pins on
every second track of M4 (0.096 um) give about 1,700 places on one layer, so the edge holds them, and
alternating M4 and M6 spreads them further. The north edge has 256 data pins over each slice's 79 um,
and the valid, last, error and credit pins of ports 0 and 1 at its centre.

Buses
~~~~~

.. table:: Buses of 64 bits or wider

   ======================  ============  ===================================================  =========================
   Bus                     Width         Path                                                 Pipeline stations
   ======================  ============  ===================================================  =========================
   AXI read data           512           south pins to each slice's input register            input register
   fill                    512 x 4       fill station to the write data pins, slice-local     fill station
   bank read data          16 x 128      read pins to read registers, north, under 45 um      read register
   ports 0 and 1           2 x 512       crossbar register, station, output register, north   3
   ports 2 and 3           2 x 512       crossbar register, station, output register, east    3
   index stream and queue  64, 2 x 64    west pins, intake, queue macros, window              3
   ======================  ============  ===================================================  =========================

The bus plan that the customer receives adds the routing layers and the worst setup slack of each bus
from the signed-off run.

Spare cells
~~~~~~~~~~~

From release 1.2 the layout holds groups of spare cells, so that a fault found after the masks are
made can be mended in the metal layers alone. The groups were placed into fill space of the routed
database of release 1.1, and that database with its spares is the base of every later metal-only
change, so its base layers are frozen.

One group is sized for the fixes that the control logic would need: a counter or a timer (flops,
carries, toggles and clears), a compare (XOR terms and a reduction), a synchronizer (two flops), a
gated load (a flop with an AO22 select) and a hold or drive buffer. A seven-bit counter with a
synchronous clear mapped onto these types takes 28 gates, 10 of them NOR2 and 6 NAND2, so a group
holds four of each and three groups hold such a counter. Because the scan flop has only a QN output,
each group also keeps inverters. The spare flop is the design's own scan flop.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Cell
     - Count
     - Serves
   * - ``SDFHx1_ASAP7_75t_L``
     - 4
     - counter, synchronizer or held bits
   * - ``XOR2xp5``, ``XNOR2xp5``
     - 2, 1
     - toggles and compare terms
   * - ``NAND2xp5``, ``NOR2xp33``, ``AND2x2``
     - 4, 4, 1
     - carries, reductions and enables
   * - ``OA21x2``, ``AO21x1``
     - 2, 2
     - clears and loads
   * - ``AO22x1``
     - 1
     - gated load select
   * - ``INVx1``
     - 2
     - polarity of the QN outputs
   * - ``BUFx4``, ``HB1xp67``
     - 1, 1
     - drive of a long new net, hold on a short new path
   * - ``TIELOx1``, ``TIEHIx1``
     - 1, 1
     - the group's constants

Every input of a spare is tied: those of NAND and AND gates to the group's TIEHI, all others to its
TIELO, flop clocks included. Outputs are left open. Each group has one tie cell of each kind, so
that a fix finds both constants at hand.

The control, event, crossing and APB registers lie in the south strip, so it gets two rows of
groups at a 40 um pitch (16 groups). The north strip, which holds the datapath registers and three
reset synchronizers, gets one row at a 60 um pitch (6 groups), and the east column one group. Every
control, event, crossing and APB register then has a group centre within 40 um (Manhattan), and
every other register within 50 um. The routed floorplan check measures both from the placed groups.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Groups
     - 23
   * - Cells per group
     - 25 spares and 2 ties
   * - Spare logic cells
     - 575, 2.0% of the 28,942 logic cells (flip-flops included, buffers and ties aside)
   * - Area
     - 74.8 um2 with the ties, 0.14% of the core area
   * - Utilization
     - up by 0.14 points over release 1.1

The first plan had groups of 21 spares with two NAND2 and two NOR2 each. The fix of the short core
reset needed five such groups for its counter, and the wires between them cost 320 ps of setup, so
the mix was revised as above before the spare database was signed off.

The spare list ``build/kvg_spare/spares.tsv`` gives each spare's name, type, group and place, and
every metal-only fix reads it. The fix of release 1.2 writes the spares that it took to
``build/kvg_fix/spares_used.tsv``.


Clocking
--------

The ``clk`` pin is at the south centre, next to the scheduler and the AR pins, and the tree is fed
from there. The macros' clock pins hang from the tree ahead of the bank registers, so that a macro is
clocked about 60 ps before its registers at the slow corner and about 35 ps before them at the fast
corner. That lead covers the macro's 50 ps hold against the bank address and fill station registers
together with their own clock to output, and it gives the read path from the macro to the read
register the same margin. The fill station and bank address registers stay off SLVT, so their clock
to output does not eat into the hold margin.

``pclk`` has its own small tree in the south-west, where the APB registers are. The two clocks are
asynchronous, and only the synchronizers and the handshake registers join them. In scan shift both
run at 100 MHz.


Power plan and IR budget
------------------------

.. table:: Power estimate

   ====================================  =========
   Part                                  mW
   ====================================  =========
   Macros, the customer's estimate       75
   Macro clocks under the workload       26
   Logic                                 80
   Total                                 about 180
   ====================================  =========

Sign-off counts each macro's Liberty power plus the customer's estimate of 4.5 mW per
``fakeram_256x128`` and 1.5 mW per ``fakeregfile_64x64``, which is 16 x 4.5 + 2 x 1.5 = 75 mW. The Liberty charges 2.69 pJ
on each macro clock edge, 3.23 mW per clock pin at 1.2 GHz. With all 20 macro clock pins running the
macros would draw about 140 mW. We clock each macro only when it is accessed. Under the workload one
bank fills and one bank is read in each cycle, so 8 of the 16 slot macros are clocked and the macros
draw about 100 mW. With the logic at about 80 mW the block draws about 180 mW, roughly 3.3 W/mm2 of
die.

The limit is a static drop of 2.5% per rail at 0.7 V, 17.5 mV, measured from the bump points down to
the cells. The block is one flat level, so the limit is its own, and the drop in the chip's package
and bumps belongs to the chip's budget. We split it as follows:

.. table:: Drop budget per rail

   ======================  =====
   Part                    mV
   ======================  =====
   M8 and M9 mesh          6
   via stacks M5 to M8     4
   M5 straps               3
   M1 and M2 rails         2
   margin                  2.5
   Total                   17.5
   ======================  =====

The chip's microbumps are taken as 16 um pads on a 40 um grid, VDD and VSS alternating, so each rail
has one bump per 3,200 um2, about 17 over the die, and each carries about 16 mA of the 260 mA. The
drop is analysed with the sources under those pads. Rows have M1 and M2 rails. M5 straps at about
5.4 um pitch cross the rows and the macros' M4 supply pins, and an M8 and M9 mesh of at least 40%
cover, with M8 at 10 um pitch or less, carries the current down through via arrays. Signals keep M1
to M7, so M6 and M7 carry only the via stacks. The grid is checked with the estimated power on the
first floorplan and by sign-off's analysis from the first full pass on.


Timing budget
-------------

The period is 833 ps at the slow corner (SS, 0.63 V, 100 C). Setup uncertainty takes 25 ps and the 5%
late derate about 35 ps more on a full path, which leaves about 770 ps for logic and wire. An ASAP7
LVT gate at the slow corner is about 25 to 35 ps, so about 20 levels fit.

.. table:: Internal paths

   ==============================================  ===========  ==========================================
   Path                                            Estimate     Note
   ==============================================  ===========  ==========================================
   read register, crossbar, crossbar register      under 250    slice-local
   station hop                                     about 400    up to 300 um, 84 um of it over the row
                                                                and unbuffered
   SRAM read to read register                      about 330    240 ps derated clock to output, 45 um,
                                                                the macro clock lead in its favour
   slot recycle loop                               within 770   about 20 levels, the deepest path,
                                                                worked first
   ==============================================  ===========  ==========================================

The port budgets count from the mean clock arrival at the registers. The outside delay, the setup
uncertainty and the derate leave the following for the path between a port register and its pin:

.. table:: Port budgets

   ==========================  ==========  =================================  ==================
   Interface                   Outside ps  Inside ps (833 - outside - 25)     Registers
   ==========================  ==========  =================================  ==================
   consumer data out           420         388, about 370 after derate        output register at
                                                                              the pin
   consumer credit in          450         358, about 330 after setup         input register at
                                                                              the pin
   AXI in and out              300         508                                input register,
                                                                              AR register
   index stream in and out     350         458                                intake register
   APB in and out              4,000       5,975 of the 10 ns ``pclk``        APB registers
   ==========================  ==========  =================================  ==================

Every path between ``clk`` and ``pclk`` is bounded at 800 ps. Hold is checked at the fast corner with
8 ps of uncertainty, and the macros' 50 ps hold is met by the clock lead and, where that is short, by
hold buffers next to the macro pins. The AXI read data's hold counts from the mean clock arrival of
the port registers, so the clock gates of the fill input registers are fed from higher up the tree
until those registers are clocked no later than the mean of all registers at the slow corner.


Size estimate
-------------

.. table:: Cell estimate

   =========================================  ===============
   Part                                       Cells
   =========================================  ===============
   datapath flip-flops                        9,216
   control flip-flops                         about 1,300
   crossbar                                   about 6,000
   control logic                              about 6,000
   clock gates                                about 90
   repair, hold buffers and taps              the rest
   Total as placed                            45,000 to 50,000
   =========================================  ===============

The datapath flip-flops are the AXI input register and fill station (2 x 512), the read registers
(16 x 128) and, for each of the four ports, the crossbar register, station and output register
(3 x 4 x 512). The crossbar is a 4-to-1 choice for each of 2,048 output bits. At about 0.36 um2 per
scan flip-flop, the flip-flops alone are about 3,800 um2 and all cells about 6,000 to 7,000 um2.
``LOOKAHEAD`` is set to 6, the value whose placed cell count comes nearest the customer's 50,000
cells. Placed at the slow corner with ideal clocks on one flow, the three values gave:

.. table:: Placed size by ``LOOKAHEAD`` (run records, LOOKAHEAD trial)

   ==============  ============  ====================  ===========  =================
   ``LOOKAHEAD``   cells placed  standard-cell area    utilization  worst setup slack
   ==============  ============  ====================  ===========  =================
   2               43,623        6,968 um2             55.5%        +75.5 ps
   4               45,360        7,132 um2             55.8%        +56.9 ps
   6               47,683        7,400 um2             56.3%        +43.9 ps
   ==============  ============  ====================  ===========  =================

Each step of two in ``LOOKAHEAD`` adds 1,700 to 2,300 placed cells, most of them in the tag and lane
compares.

Sixteen slots are enough for the full rate while the memory's latency stays below about 950 cycles
(790 ns). At one tile every 64 cycles, a slot is held for about 2 cycles before its AR, the memory
latency, 64 beats of fill and 2 cycles to its last grant, and 16 slots cover 16 x 64 = 1,024 of those
cycles.


1300 MHz grade
--------------

Chips on 10.4 Gb/s channels need the block at 1.3 GHz, because one channel's 64 bits then deliver a
64-byte beat every 769 ps. The 1300 MHz grade is the function of release 1.2 (the RTL of release 1.0
with the patches of releases 1.1 and 1.2, ``LOOKAHEAD`` at 6) implemented again from synthesis in
the same die, with every pin at the same place, on the same layer and in the same order, so that the
chip's floorplan and the abstract of the first grade stay valid. Its sign-off level is ``kvg-1300``
with its own limits. Clocks, modes, ports and port budgets in picoseconds are those of the first
grade, because the wires to the neighbours do not get shorter.

The grade is built in ``build/kvg_1300`` by the same layout scripts as release 1.0, with the settings
in ``grade/settings.tcl`` on top. The core period (769.2 ps) and the bound on every crossing and
reset input (750 ps, below one period) stand in ``constraints/kvg_1300_grade.sdc`` alone. The
testbench of release 1.2 runs unchanged at the grade's period (``+period_ns=0.7692``).

Budget at 769 ps
~~~~~~~~~~~~~~~~

The setup uncertainty takes 25 ps and the 5% late derate about 33 ps on a full path, which leaves
about 710 ps for logic and wire. Every class of the 1.2 layout loses the 64.1 ps between the two
periods, port paths included, since their outside delays stay as they are. The table moves each
class of the signed-off 1.2 layout by that amount (sign-off's slack, from the path classes of the
worst path report of release 1.0, whose timing releases 1.1 and 1.2 keep within 0.1 ps).

.. table:: Path classes at the grade's period

   ==================================  ==========  ==========  ================================================
   Class                               1.2 (ps)    at 769 ps   How the grade meets it
   ==================================  ==========  ==========  ================================================
   look-ahead compare and window       +55.8       -8.3        synthesis at 769 ps, SLVT on the compare and
   shift                                                       select cones
   slot recycle loop                   +59.5       -4.6        as above; the loop stays one cycle
   event and hit totals                +66.3       +2.2        watched from placement on
   credit inputs                       +93.1       +29.0       no tighter control cluster; the credit
                                                               counters take the pins directly
   one-bit port outputs                +114.3      +50.2       ``consN_valid``, ``_last`` and ``_error``
   (``cons2_error`` worst)             (+77.9 in   (+13.8)     registers at their pins, in the port bands
                                       the flow)
   512-bit port outputs                +155        +91         output registers in the port bands
   crossbar and station hops           +234.4      +170.3      as in 1.2
   fill station to macro               +262.3      +198.2      macro clock lead as in 1.2
   macro read to bank read register    +556.6      +492.5      macro clock lead as in 1.2
   AXI input register to fill station  +615.2      +551.1      as in 1.2
   crossings, ``pclk`` to ``clk``      +327.0      +277.0      bound 750 ps, so 50 ps less, whatever the period
   reset inputs to synchronizers       +330.1      +280.1      bound 750 ps; the grade's own layout decides
                                                               (no 1.2 class)
   AXI control inputs                  none        none        watched from placement on
   (``m_axi_rvalid``, ``_rlast``,
   ``_rresp``, ``_arready``)
   index stream inputs                 +256.0      +191.9      watched from placement on (the 1.2 figure is
                                       (data)                  the bus plan's index data row)
   scan shift at 10 ns                 +327.0      +277.0      worst is the crossing above
   ==================================  ==========  ==========  ================================================

A new layout is not the old one moved by 64 ps. The reset, AXI control and index inputs reach
registers through logic and wires that the grade's own placement decides, so their classes are in
the worst path report of the grade and are read from placement on, like the three close classes
above.

The two classes that fail are one loop. The window's words are compared with the 16 slot tags,
resolved lane by lane, counted into the window shift and the step register, and the shift selects the
window's next words, all in one cycle. The slot recycle loop joins it through the free test, which
stops the look-ahead before a miss when no slot is free. Neither can take a register without
changing the function, so the grade gets the time from the cells. The first grade's netlist was
synthesized for 833 ps, so the grade is synthesized again at its own period, which lets synthesis
choose faster structures for the compares and the address adder. The layout's repair then takes
SLVT cells onto the cones that still miss. The SLVT cells of ASAP7 are about 17% faster at the slow
corner, and the five LVT cells of the compare at the head of the window path gain about 23 ps
as SLVT (worst path report of release 1.0).

The event and hit totals and the credit inputs cross the south strip and the row. Pulling the
control logic into a tighter cluster would lengthen them, so the scheduler keeps the place that the
placer gives it, as in 1.2. The one-bit port outputs keep their registers in the port bands at
their pins. The layout tool's timer reads output paths 20 to 40 ps tighter than sign-off (worst path
report of release 1.0), so the repair works against a pessimistic figure there, which is safe.

The SRAM, station and AXI data paths keep 170 ps or more and are not worked. Their port budgets
inside the block shrink by the same 64 ps, to 324 ps from an output register to its pin and 294 ps
from a credit pin to its register, before the derate.

SLVT share
~~~~~~~~~~

Release 1.2 has 4.5% SLVT cells (about 2,200). If those lay outside the scheduler and every cell of
the scheduler went SLVT as well (about 6,000 logic cells and 1,300 flip-flops), the share would be
19.4% of the 49,000 placed cells, inside the 25% limit. This is an estimate, not a bound, because
repair also swaps cells outside the scheduler and adds buffers: a netlist that misses its clock by
far can pass the limit (first runs of the grade, 28.5%). The place stage therefore stops if the share
passes the limit, and the routed floorplan check reads it again.

Hold, skew, power and drop
~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold does not depend on the period, but the extra SLVT cells make the shortest paths faster at the
fast corner. Release 1.2 met hold at FF by +1.6 ps, on scan hops and scan inputs that stay LVT. The
flow's extraction reads up to 3.9 ps more hold slack than sign-off on paths from input ports (hold
compare of release 1.0), which the first grade's 2 ps margin did not cover on a new layout: the
grade's first sign-off missed by 0.87 ps at ``scan_in[0]``. The grade therefore repairs hold with
4 ps in hand, and the hold compare against sign-off runs on every sign-off of the grade.

Sign-off holds the registers on port paths within 5% of the period of the mean clock arrival. The
limit falls from 41.7 ps to 38.5 ps. Release 1.2 reads 30.8 ps, so 7.7 ps of margin are left, and
the tree keeps the port register balancing of 1.2.

Dynamic power scales with the clock by 1300/1200, and the customer's SRAM estimate rises to
4.875 mW per ``fakeram_256x128`` and 1.625 mW per ``fakeregfile_64x64``. From 144.3 mW in release
1.2 this gives about 156 mW under the workload, with a little more leakage from the extra SLVT
cells. The static drop scales the same way, from 7.7 mV to about 8.3 mV (1.2% of 0.7 V), so the
power grid and bump sites of the first grade stay, and both grades share the sign-off supply points.

Rules in nanoseconds
~~~~~~~~~~~~~~~~~~~~

Two rules of the first grade are counted in core cycles but serve a time that does not shrink with
the clock. After a core reset the core waits 64 cycles before it reads the APB side's acknowledge
(section Control). The worst case is four ``pclk`` edges and three core cycles, so at 769 ps the wait
(49.2 ns) covers a ``pclk`` of 85.3 MHz or faster, where the first grade covers 80 MHz. Sixteen
slots keep the full rate while the memory's latency stays below about 950 cycles (section Size
estimate), which is 731 ns at 1.3 GHz instead of 790 ns. The integration notes give both limits for
the grade.

Floorplan and spares
~~~~~~~~~~~~~~~~~~~~

The die, macro row, channels, strips and port bands are those of the first grade, because none of
the classes above is limited by wire. Pins are not placed again: the grade takes every signal pin's
layer and box from a table of the release 1.2 layout (``grade/pins_1_2.tcl``, written by
``flow/pin_table.py``), and ``flow/compare_pins.py`` holds the placed design and the abstract to
that layout. Port 3's crossbar and station registers of slices 0 to 2 may again land south of the
row, so that port 3 crosses it twice. Those hops keep over 170 ps at 769 ps, and removing the
second crossing is tried as a separate layout run (run records).

The grade carries its spares from the start. The spare plan above is placed in the place stage,
after timing-driven placement and before the clock tree, with the same groups, centres and ties,
and its spare list is ``build/kvg_1300/spares.tsv``. The spares are locked and kept from repair,
and their flops stay off the scan chains until a fix wires them.


Compact derivative
------------------

The chip carries 32 instances, so the block's area is paid 32 times. At 56% the strips of release
1.2 are only about a quarter full, and its die is set by the utilization, not by the macro row,
which needs only 302.08 um of the 330.48 um core width. The compact derivative (release 3.0) is the
function of release 1.2 (the RTL of release 1.0 with the patches of releases 1.1 and 1.2,
``LOOKAHEAD`` at 6) implemented again from synthesis at 1.2 GHz in a die of 315.36 x 157.68 um.
Clocks, modes, port names and budgets, the 800 ps bound on the crossings and reset inputs, the
customer's SRAM estimate, the SLVT share, the drop limit and the signal layers M1 to M7 are those of
the first grade. Only the outline and the pin places change, so the derivative is a new hand-off
with its own abstract, and the chip floorplan that takes it uses the new LEF.

Its sign-off level is ``kvg-compact`` (``signoff/kvg_compact.toml``) with its own limits. The layout
is built in ``build/kvg_compact`` by the same scripts as release 1.0, with ``compact/settings.tcl``
on top of ``flow/settings.tcl``, and ``compact/compact.mk`` holds its targets. The constraints
``constraints/kvg_compact_func.sdc``, ``kvg_compact_shift.sdc`` and ``kvg_compact_flow.sdc`` take
the first grade's files, and the layout's file adds the hold reference of section Hold at the fast
corner below.

Compact outline
~~~~~~~~~~~~~~~

The die is the smallest 2:1 die whose core holds the macro row with its 4.32 um channels and an east
column of at least 8 um. The row is 8 x (2 x 16.72 + 4.32) = 302.08 um, so the core must be at least
310.08 um wide. The core keeps the 2.16 um margin on every side and its height is a whole number of
0.54 um row pairs. A core of 284 pairs (153.36 um) gives a die 157.68 um tall and 315.36 um wide,
and a core 311.04 um wide, which holds the row and leaves an east column of 8.96 um. One pair less
gives a core 152.82 um tall, a die of 314.28 x 157.14 um and a core only 309.96 um wide, 0.12 um
short of the row and the column, so no smaller 2:1 die exists with these channels.

.. table:: Outline against release 1.2

   ========================  =================  =================
   Figure                    Release 1.2        Derivative
   ========================  =================  =================
   die (um)                  334.80 x 167.40    315.36 x 157.68
   die area (um2)            56,045             49,726
   core (um)                 330.48 x 163.08    311.04 x 153.36
   core area (um2)           53,895             47,701
   macro row (um)            302.08             302.08
   east column (um)          28.40              8.96
   strips together (um)      79.08              69.36
   utilization at placement  about 56%          about 64%
   ========================  =================  =================

The die is 49,726 um2, 11.3% less than the 56,045 um2 of release 1.2. Utilization is measured as
before, standard cells with scan flops, taps and spares plus macros over the core, on the placed scan
netlist before the clock tree. Release 1.0 placed 7,400 um2 of cells at ``LOOKAHEAD`` 6 (run
records, LOOKAHEAD trial), the spares add 75 um2, and the denser strips will take some more repair,
so we count about 7,600 um2. With the 22,940 um2 of macros that gives (7,600 + 22,940) / 47,701 =
64.0%, which is the settings' target of 0.64. The floorplan check allows two points either way, that
is about 6,630 to 8,540 um2 of cells. At 64% the 7,600 um2 alone ask for a core 153.39 um tall, so
on this outline the area and the row give the same die.

The chip floorplan reserves exactly this box for every instance. The level's limits therefore hold
the die area to 49,720 to 49,732 um2 and the width over height to 1.995 to 2.005, and the floorplan
check holds the die to the settings. The channel stays 4.32 um, since a narrower one would move every
pin after the chip has taken the abstract.

Macro row and strips
~~~~~~~~~~~~~~~~~~~~

The row keeps its eight units of R180, channel and MX in slice order, starting at the core's west
edge (x = 2.16 um) as in release 1.2. Every slice therefore lies at the same x as before, and the
north and south pins of a slice stay above and below it. The row ends at x = 304.24 um. Of the 8.96
um east column the half-channel row halo takes 2.16 um, which leaves 6.80 um of cell rows beside the
row. The port bands keep their 10.8 um, so beside the row a band takes the whole column. The strips
share 153.36 - 84 = 69.36 um of core height against 79.08 um in release 1.2. Without the row's halo
and the queue macros, their rows and those of the column hold about 21,000 um2, so cells cover about
36% of them, against about 28% in release 1.2.

The row need not stand in the middle. The north strip carries the read registers, the crossbar, the
stations and the east-bound buses of ports 2 and 3, while the south strip is mostly scheduler, so
the north strip's track demand sets the row's height. ``compact/settings.tcl`` places the row at::

   row_y = core_margin + 1.08 + (round((core_height - 84) / 2 / 2.16) - row_steps_south) x 2.16

which is the rule of release 1.2 with a number of 2.16 um steps taken off. The origin 1.08 um above
a 2.16 um step puts the M4 pins of both orientations on M4 tracks. Here (153.36 - 84) / 2 / 2.16 =
16.06 rounds to 16, so with no step the row stands at 2.16 + 1.08 + 34.56 = 37.80 um and its top at
121.80 um. The north strip runs from the row's top to the core's top at 155.52 um, the south strip
from the core's bottom at 2.16 um to the row. The queue macros stand at the west end under the row's
halo, at floor((row_y - 1.08 - 28) / 2.16) x 2.16.

.. table:: Row height (um)

   ===================  =======  ===========  ===========  =============
   ``row_steps_south``  row_y    north strip  south strip  queue macros
   ===================  =======  ===========  ===========  =============
   0                    37.80    33.72        35.64        8.64
   1                    35.64    35.88        33.48        6.48
   2                    33.48    38.04        31.32        4.32
   release 1.2          42.12    39.12        39.96        12.96
   ===================  =======  ===========  ===========  =============

The queue macros (28 um tall) fit under the row at every height in the table. The number of steps
is chosen by the global-route trials of this outline (section Port 3 and the north strip), and the
run record of those trials gives the outcome. The settings carry 0 until then. Moving the row moves
no pin, but it moves the spare groups, which are set from the row.

Pin plan
~~~~~~~~

The pin plan ``compact/pins.tcl`` is written by ``compact/pin_plan.py`` (``make compact-pin-plan``)
from the pin table of release 1.2's layout, ``grade/pins_1_2.tcl``. Every pin keeps its edge, layer,
shape and order. The north pins move down with the die's top edge by 167.40 - 157.68 = 9.72 um and
the east pins move in with the east edge by 334.80 - 315.36 = 19.44 um, so both keep their place
along the edge. The south pins stay where they are.

On the west and east edges the pins sit on every second track of M4 (0.096 um) and M6 (0.128 um). A
pin that moves along one of those edges must therefore move by a multiple of 0.384 um, the least
common multiple of the two, to stay on its track. The whole west edge moves down 26 steps (9.984 um),
the fewest that keep its top pin (``apb_paddr[0]``, at 165.312 um in release 1.2) 2 um clear of the
new top corner, at 155.68 um or below. Port 3 moves down 14 steps (5.376 um), which puts its top pin
at 78.264 um, 0.576 um below the die's middle, so port 3 stays in the lower half of the east edge.
Port 2 keeps its places (83.712 to 153.144 um), which lie in the upper half and clear of the
corner. The script rejects a shift that is not a whole number of steps, a change of order and a
pin in a corner or in the wrong half. The floorplan check holds every placed pin to its layer and box
in the plan and is seen to fail on ``cons3_error`` moved by 0.096 um
(``make compact-check-floorplan-fails``).

.. table:: Pins by edge and layer (compact/pins.tcl)

   ======  =====  ==============  ===============================================================
   Edge    Pins   Layers          Groups and their spans along the edge (um)
   ======  =====  ==============  ===============================================================
   West    182    M4 103, M6 79   index stream 9.088 to 17.976, scan 32.128 to 116.128, APB with
                                  ``pclk`` and ``presetn`` 116.160 to 155.352
   South   561    M5 336, M7 225  AXI 40.224 to 264.864, ``rst_n`` at 136.224, ``clk`` at 150.272,
                                  as in release 1.2
   North   1,032  M5 603, M7 429  port 0 36.096 to 302.136, port 1 39.680 to 300.704, as in
                                  release 1.2
   East    1,032  M4 619, M6 413  port 2 83.712 to 153.144, port 3 11.808 to 78.264
   Total   2,807
   ======  =====  ==============  ===============================================================

The east edge is the densest. Its 1,032 pins lie on the 153.68 um between the corner keep-outs, one
every 0.149 um, against 153.68 / 0.096 = 1,600 places on M4 and 153.68 / 0.128 = 1,200 on M6 at
every second track. Each of ports 2 and 3 puts 516 pins on about 67 to 69 um, one every 0.13 um.

Port 3 and the north strip
~~~~~~~~~~~~~~~~~~~~~~~~~~

The north strip east of x = 200 um, where the buses of ports 0 to 2 run east, was the most congested
area of release 1.0. In the channel width trial at the 4.32 um channel, 902 gcell edges stood above
75% of their real track count (the router's reserve), 847 of them outside the channels and their
mouths and most of those in that area, while none passed the real count (run records, channel width
trial). The derivative's north strip is shorter, so this area is its first risk.

At slice 3's west edge (x = 2.16 + 6 x 37.76 = 228.72 um) the east-bound bits of ports 2 and 3 of
slices 0 to 2 cross a cut through the north strip on M4 and M6, the layers that run east. The cut
has one M4 track per 0.048 um and one M6 track per 0.064 um of strip height. The settings put no
strap on M4 or M6. The rails are on M1 and M2, the straps on M5 and the mesh on M8 and M9, so the
grid reaches M4 and M6 only with its via stacks. The M2 to M5 stacks land on M4 at the rails under
each M5 strap, and the M5 to M8 stacks land on M6 and M7 under the M8 straps, cut to at most four
rows. An east-bound wire loses a few tracks at every strap pair it passes, the same share on both
outlines. The counts below are whole tracks before that share and before the reserve, and the
global route sees both.

With port 3 placed freely as in release 1.2, about 120 of its crossbar and station registers of
slices 0 to 2 sit south of the row (run records, crossbar strip trial), so about 768 - 120 = 650
bits cross the cut. Held in the north strip, port 3 brings all 3 x 128 of its bits to the cut beside
the 3 x 128 of port 2, 768 in all.

.. table:: Tracks and load at the cut through the north strip

   =====================  ===========  ===================  ============  ============
   Outline                North strip  M4 + M6 tracks       650 bits      768 bits
   =====================  ===========  ===================  ============  ============
   release 1.0            39.12 um     815 + 611 = 1,426    45.6%         53.9%
   row at 0 steps         33.72 um     702 + 526 = 1,228    52.9%         62.5%
   row 1 step lower       35.88 um     747 + 560 = 1,307    49.7%         58.8%
   row 2 steps lower      38.04 um     792 + 594 = 1,386    46.9%         55.4%
   =====================  ===========  ===================  ============  ============

Taken to first order, an edge that stood at 75% in release 1.0 rises with the load at the cut.
Held north with the row in the middle, port 3 raises it by 62.5 / 45.6 = 1.37 to 103%, so the 847
edges would overflow. Two steps lower it rises by 1.21 to 91%. The free placement rises by 1.16 to
87% with the row in the middle and by 1.03 to 77% two steps lower.

Port 2's output registers beside the row, below the north strip, also have to be reached from their
stations in the north strip. The column is 8.96 um wide, with 186 M5 and 140 M7 tracks, about 245
once the reserve is taken and a few less under the M5 straps. If the registers spread evenly over
the band's height, about 296 of them lie beside the row, more than the column carries, so their
bits come over the row's east end on M5 and M7 and are counted with port 3's bits there. By the pin
plan only 77 of port 2's data pins lie below the north strip (y under 121.80 um), and 47 and 22 with
the row one and two steps lower, so with the registers level with their pins the count is smaller.
The placed floorplan gives it. Port 3 held north also sends its 512 station outputs down to the
lower band, and they too come over the row's east end.

Port 3's placement is therefore chosen by global-route trials on this outline, before detailed
routing, from their congestion maps. The first trial is the free placement of release 1.2
(``port3_north`` 0), whose second crossing kept over 200 ps of slack. The next holds port 3 north
with the row one or two steps lower (``row_steps_south`` 1 or 2). Removing the second crossing is
wanted only where the congestion map allows it, since both earlier attempts failed: the region over
the north strip in release 1.0 cost 48 ps of setup and 3,200 cells at placement, and port 3 held
north in the 1300 MHz grade stopped global routing with congestion in the south-east. On this
outline the port band is wider than the column, so a region that holds port 3 north must cover the
north strip only.

The trials (run records, row height and port 3 trials) kept the row at the rule and the free
placement. Every placement routed globally without overflow. One and two steps lower the placer
kept all of port 3 north without a region, but the scheduler lost 28 ps of slack at global route one
step lower, and two steps lower took 22% of the cells to SLVT. The routed layout one step lower
also put a slot tag register 43.5 um from its nearest spare group. A region that holds port 3 north
closes the north strip to every other cell, and placement stopped. So port 3 crosses the row twice,
with 203 of its 1,024 crossbar and station registers south of the row.

Path classes
~~~~~~~~~~~~

The clock and every budget are those of release 1.2, which signed off at +55.9 ps of setup and
+1.6 ps of hold at the fast corner. The table takes each class from the signed-off 1.2 layout
(sign-off's slack, worst path report of release 1.0, which releases 1.1 and 1.2 keep within 0.1 ps)
and says how the smaller die moves it. No figure of the derivative is measured yet. Its worst path
report (``make compact-path-report``, with the same classes) gives the measured ones from its first
sign-off.

.. table:: Path classes in the smaller die

   ===================================  ========  =========================================  =========================================
   Class                                1.2 (ps)  What the outline changes                   What the layout does
   ===================================  ========  =========================================  =========================================
   look-ahead compare and window shift  +55.8     logic-bound (about 25 ps of wire), but     synthesis and repair at 833 ps as in
                                                  the south strip is 35.64 um or less        1.2, SLVT on the cones that still miss
                                                  against 39.96 um, so the scheduler packs
                                                  tighter
   slot recycle loop                    +59.5     as above                                   as above, the loop stays one cycle
   event and hit totals                 +66.3     inside the denser scheduler                the scheduler keeps the place that the
                                                                                             placer gives it, no tighter cluster
   credit inputs                        +93.1     cross the die and the row to the           the credit counters take the pins
                                                  delivery logic, 10 to 25 um shorter as     directly, as in 1.2
                                                  the edges move in
   one-bit port outputs                 +114.3    unchanged (+77.9 in the flow's timer),     left to the placer as in 1.2, since the
                                                  but beside the row the east band has       bands hold only the data registers;
                                                  only 6.80 um of rows                       worked from placement on
   512-bit port outputs                 +155      as above                                   output registers in the port bands
   crossbar and station hops            +234.4    the east-bound station hops shorten by     port 3's placement from the route
                                                  the 19.44 um that the column loses         trials, hops over the row unbuffered
   fill station to macro                +262.3    slice-local, row unchanged, the fill       macro clock lead as in 1.2
                                                  station up to 4.32 um nearer the row
   macro read to bank read register     +556.6    unchanged                                  macro clock lead as in 1.2
   AXI input register to fill station   +615.2    slice-local, unchanged                     as in 1.2
   crossings, ``pclk`` to ``clk``       +327.0    placement only, under the 800 ps bound     as in 1.2
   reset inputs to synchronizers        +330.1    shorter from the south centre to the       bound 800 ps as in 1.2
                                                  east and north gates
   whole design, setup                  +55.9     worst path in the scheduler                as above
   hold at the fast corner              +1.6      scan hops and scan inputs on a new tree    4 ps in hand (next section)
   ===================================  ========  =========================================  =========================================

The bus classes keep their slack or gain, since every east-bound hop gets shorter. The classes to
watch are the scheduler's, the credit inputs and hold. The 1300 MHz grade also showed a class that
the plan had not listed, the index queue's ``read_sequence`` to ``idx_ready`` (+22.5 ps at 769 ps,
run records, sign-off of the 1300 MHz grade). Here the queue macros stand 4.32 to 8.64 um lower than
in release 1.2 and the index pins 9.984 um lower, and the derivative's report lists the class. The
derivative's bus plan (``doc/bus_plan_compact.rst``, ``make compact-bus-plan``) gives the buses'
layers and slack from its signed-off run.

Hold at the fast corner
~~~~~~~~~~~~~~~~~~~~~~~

Every repair keeps 4 ps of hold in hand (``hold_margin`` in ``compact/settings.tcl``), as the 1300
MHz grade does, because the flow's extraction reads up to 3.9 ps more hold slack than sign-off on
paths from input ports (hold compare of release 1.0). With 2 ps the grade's first sign-off missed by
0.87 ps at ``scan_in[0]``. In the grade the larger margin cost about 16 ps of setup.

The layout's constraints (``constraints/kvg_compact_flow.sdc``) count the minimum port delays from
the register nearest the mean clock arrival at the fast corner, which is how sign-off picks its
reference at that corner. Sign-off times each corner in a session of its own, while the flow times
both corners in one session and used to keep one reference for both. In release 2.0 that shared
reference arrived 5.6 ps later at the fast corner than the fast corner's own, and the flow read the
hold of the input ports that much higher than sign-off. The maximum port delays keep the shared reference. The
hold compare against sign-off (``make compact-hold-compare``) runs on every sign-off of the level.

SLVT, power and drop
~~~~~~~~~~~~~~~~~~~~

SLVT cells may make up at most 25% of the cells. Release 1.2 used 4.5% and the 1300 MHz grade 8.1%,
so the derivative at 1.2 GHz is expected near 1.2's share. The place stage stops if the share passes
the limit, and the routed floorplan check reads it again.

The power is that of release 1.2, about 145 mW under the workload (144.3 mW in the records of runs 6
to 10, 145.6 mW on the present sign-off command). Of it, the customer's SRAM estimate is
16 x 4.5 + 2 x 1.5 = 75 mW. The SRAM figures are estimates, since the macros have typical views only. On the
smaller die the density rises from 2.60 to 2.93 W/mm2.

The drop limit is 2.5% of 0.7 V, 17.5 mV per rail. Sign-off feeds each rail at the M9 straps under
the chip's 16 um bumps on a 40 um grid, VDD and VSS alternating, which ``kvg_bump_points`` in
``flow/lib.tcl`` centres on the die. It takes floor((width - 16) / 40) + 1 columns and
floor((height - 16) / 40) + 1 rows of bump sites.

.. table:: Bumps per rail

   ===============  ==========  =============  ========  ==================  ==============
   Die (um)         Sites       First site     VDD, VSS  M9 points VDD, VSS  Per bump      
   ===============  ==========  =============  ========  ==================  ==============
   334.80 x 167.40  8 x 4 = 32  27.40, 23.70   16, 16    126, 132            13.0 mA
   315.36 x 157.68  8 x 4 = 32  17.68, 18.84   16, 16    126, 126            13.0 mA
   ===============  ==========  =============  ========  ==================  ==============

Both dies get 16 bumps of each rail, so each bump carries 13.0 mA of the 145.6 / 0.7 = 208 mA, and
on the smaller die the bumps stand closer to its edges. Counted this way the drop stays near
release 1.2's 7.7 mV (1.1%). Scaled by area instead, one bump per 3,200 um2 gives 15.5 per rail
against 17.5, and 7.7 x 17.5 / 15.5 = 8.7 mV (1.24%), which we keep as the estimate for the budget.
The chip's grid may fall off centre, and then the die holds as few as 7 x 3 sites, 10 of one rail,
which would give about 7.7 x 16 / 10 = 12.3 mV (1.8%), still inside the limit. The M9 points of
the derivative in the table come from the strap pattern of release 1.2 (VDD at 6k + 0.16 um, VSS at
6k + 3.16 um), which reproduces the 1.2 list exactly. The supply sources of this outline stand in
``signoff/kvg_compact_power_sources.toml``, written from the derivative's grid by
``make compact-power-sources``, and sign-off's analysis with them gives the drop.

Spares
~~~~~~

The derivative carries the spare plan of release 1.2 (section Spare cells, ``flow/spare_plan.tcl``)
from the start: 23 groups of 25 spares and two ties, placed in the place stage after timing-driven
placement and before the clock tree, locked and kept from repair, with their list in
``build/kvg_compact/spares.tsv``. Their flops stay off the scan chains until a fix wires them.

The group centres are set from the macro row. With the row at 0 steps the south strip gets two rows
of eight groups at a 40 um pitch from x = 22.16 um, at y = 11.07 and 28.89 um. The north strip's six
groups close up from 60 um to (311.04 - 1.5 x 20) / 5 = 56.21 um of pitch, from x = 22.16 to
303.20 um at y = 138.66 um. The east group stands in the column at (308.72, 79.80) um. Every point
of the south strip, where the control, event, crossing and APB registers are, then has a group
within 20 + 8.91 = 28.9 um (Manhattan), and every point of the north strip within 28.10 + 16.86 =
45.0 um. Two steps lower these become 27.8 and 47.1 um, against about 30 and 49.6 um in release
1.2. Every control, event, crossing and APB register must keep a group within 40 um and every other
register within 50 um. The routed floorplan check measures both from the placed groups and holds
their count to 23.


Reset-domain crossings
----------------------

``clk`` and ``pclk`` are asynchronous and each has its own reset, so either reset can be asserted
while the other domain is in the middle of a transfer between them. Every signal between the two
domains crosses in one of the ways below. Sign-off checks the structure of every crossing, but it
judges neither whether a register that the other clock captures is stable at that moment nor what
one reset alone does, so the testbench has to cover both.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Crossing
     - Direction
     - How it crosses
   * - Enable
     - ``pclk`` to ``clk``
     - CTRL.enable, ANDed with the APB reset synchronizer's output so that it falls at once with
       ``presetn``, into a two-flop synchronizer in the core
   * - BASE
     - ``pclk`` to ``clk``
     - the 28-bit register itself, captured by the core at an entry into the enabled state, which
       follows the synchronized enable. Software can write it only while CTRL.enable is 0
   * - Busy
     - ``clk`` to ``pclk``
     - a two-flop synchronizer into STATUS.busy
   * - Error report
     - both
     - the core loads the held set (``held_flags``, ``held_overflow``, ``held_index``) and raises the
       request. The APB side captures the held set once its synchronized request is high and
       answers with the acknowledge. The core sends nothing new until both are low again, and after
       a core reset it takes no acknowledge until its settle count has run out (section Control)
   * - Counter copy
     - both
     - the APB side raises the request, and the core loads the held totals
       (``held_tiles_fetched``, ``held_hits``) and raises the acknowledge. The APB side takes the
       held totals into TILES_FETCHED and HITS at the edge after its synchronized acknowledge rises
   * - Reset synchronizers
     - none
     - ``rst_n`` goes through the core's synchronizer and one for each edge's output gates on
       ``clk``, ``presetn`` through one on ``pclk``. Neither reset reaches the other domain's
       registers except through the crossings above

The sign-off configuration qualifies the held set ("held by the core from the request's rise until
the acknowledge is seen"), the held totals and BASE ("BASE is stable while the enable is 1"). Up to
release 3.0 those reasons are untrue in four cases, each of which needs one reset without the other.

What one reset does
~~~~~~~~~~~~~~~~~~~

The table gives release 3.1 and, where they differ, releases 1.2, 2.0 and 3.0 (marked "Up to 3.0").
Edges are counted as in the interface specification, section Resets: edge 3 after ``rst_n`` rises is
the first at which the core is out of reset, and edge 67 the first at which its settle count has run
out.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Crossing, phase
     - ``rst_n`` alone
     - ``presetn`` alone
   * - Enable
     - The core's synchronizer is cleared and the core starts disabled. If CTRL.enable is 1, the
       core re-enters once it is out of reset and idle, with the BASE in the register
     - The enable falls at once. The core sees it two or three ``clk`` edges later, leaves the
       enabled state and drains. CTRL.enable reads 0 after the release
   * - BASE
     - Unchanged
     - Kept at the first ``pclk`` edge of the reset and cleared at the second, by which time the core
       has seen the enable fall. An entry before that takes BASE as written. BASE reads 0 after the
       release, at the latest from edge 3. Up to 3.0: cleared at the first edge, which an entry can
       meet (D3)
   * - Busy
     - The core's busy register is cleared, so STATUS.busy can read 0 during and just after the
       reset, and 1 again once the core re-enters
     - The APB side's synchronizer is cleared. STATUS.busy follows the core again after the release,
       and reads 1 while the core drains
   * - Error report, events pending, no request yet
     - The pending set is cleared and its events are lost
     - The core keeps them. They are reported after the release
   * - Error report, request high, not yet captured
     - The request falls at the next ``clk`` edge. The held set keeps its value, so the APB side
       captures the whole report or does not see it. Up to 3.0: the held set is cleared at that edge,
       which the capture can meet (E4)
     - The APB side's synchronizer is cleared. The core keeps the request, and the report is
       captured again after the release
   * - Error report, captured, STATUS takes it at the next ``pclk`` edge
     - STATUS takes the report
     - The acknowledge has not risen yet, so the core keeps the request and the report is captured
       again after the release. Up to 3.0: the acknowledge rose at the capture and the core has
       dropped the report, which is lost (D4)
   * - Error report, in STATUS, acknowledge rising at the next ``pclk`` edge
     - STATUS is unchanged
     - STATUS and ERROR_INDEX are cleared with the other registers. The core may or may not see the
       acknowledge. If it does not, the report is taken again after the release
   * - Error report, in STATUS, handshake ending
     - STATUS is unchanged. An acknowledge still on its way is ignored until edge 67, and no new
       report is sent before it
     - STATUS and ERROR_INDEX are cleared with the other registers. The acknowledge was high for at
       least one ``pclk`` period, so the core has seen it and does not send the report again
   * - Counter copy, acknowledge high (a take pending)
     - The held totals keep their value and the core neither loads nor acknowledges before edge 67,
       so the pending take gets a total from before the reset. Up to 3.0: the held totals are
       cleared at the first ``clk`` edge of the reset and loaded again at edge 5, and either can meet
       the take (D1)
     - The APB side's request, synchronizer and copies are cleared. TILES_FETCHED and HITS read 0
       until the first copy after the release
   * - Counter copy, other phases
     - The copies keep their last value until the first copy after the release, which the core
       loads at edge 67 at the earliest (up to 3.0: edge 5) and which counts from the release
     - As above
   * - Reset synchronizers
     - All five reset synchronizers on ``clk`` fall at once. The APB side's is not touched
     - The APB side's synchronizer falls at once and clears the enable toward the core. The
       ``clk`` synchronizers are not touched

Asserting both resets together is safe in every release, because the APB side is then in reset
before any capture that the core's reset could disturb, and it clears STATUS, ERROR_INDEX and the
copies in any case.

Four cases up to release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.2, 2.0 and 3.0 share the crossing RTL, and in each of them a register that the other clock
can capture, or a report in flight, is changed by one domain's reset at an edge that is
asynchronous to the capturing clock.

*Error report under* ``rst_n`` *alone* (design review, E4). ``core_rst_n`` falls at once with
``rst_n``, and the next ``clk`` edge clears the held set. The APB side may be capturing the held set
at that moment, at the ``pclk`` edge after its synchronized request rose. STATUS and ERROR_INDEX are
plain registers, not synchronizers, so they can take a mix of the report's bits and zeros, or go
metastable. Software can then miss a flag or read a wrong index in ERROR_INDEX. The arrays still see
the marked tile as ``consN_error``.

*Counter copies under* ``rst_n`` *alone* (D1). The held totals are cleared at a ``clk`` edge while
the acknowledge that the core raised can still be high in the APB side's synchronizer, which takes
the held totals at its next edge. Taking the reset off the held totals is not enough. The APB
request stays high through the core reset, so the core loads the held totals again (now with the
cleared totals) and raises a new acknowledge at edge 5 after the release, which can be the very
``pclk`` edge that takes the copy from before the reset. For example, with the acknowledge raised at
0 ns on held totals of 0x1234, a ``pclk`` edge due to take them at 25 ns and ``rst_n`` low from 20.9
to 21.2 ns, edge 5 falls at 25.0 ns. TILES_FETCHED or HITS can then read a value that the core never
held, until the next copy some tens of ``pclk`` cycles later.

*BASE under* ``presetn`` *alone at the end of a drain* (D3). ``presetn`` clears BASE at the first
``pclk`` edge of the reset, but the core sees the enable fall two or three ``clk`` edges after
``presetn``. An entry into the enabled state needs the core to become idle with the synchronized
enable high. When the core is idle already, the entry follows an enable write within three ``clk``
cycles, long before the next ``pclk`` edge. The real window is therefore the end of a drain, where
software has cleared CTRL.enable, rewritten BASE and set the enable again while the core drains, and
``presetn`` falls in the last core cycles of the drain. The entry then captures BASE at the edge at
which the reset clears it, and any word taken before the core sees the enable fall is fetched from a
mix of the written base and 0, with no error.

*Error report under* ``presetn`` *alone in the* ``pclk`` *cycle after a capture* (D4). The
acknowledge rises at the capturing edge, one edge before STATUS and ERROR_INDEX take the report from
``event_valid``. If ``presetn`` falls in between, the reset keeps STATUS from taking the report while
the core, which has seen the acknowledge, drops it. The report never appears, against the interface
specification's rule that an event in flight at ``presetn`` is reported after ``presetn`` ends. The
window is one whole ``pclk`` period in every report.

The integration notes (section Resets and credits) give the rule that avoids each case on these
releases, which keep their RTL.

Release 3.1
~~~~~~~~~~~

The fix rests on two rules. A register that the other clock can capture is never changed by one
domain's reset alone while a capture can be pending, and a report is acknowledged only once STATUS
holds it. Since a reset is asserted asynchronously and reaches the flops of one handshake through a
tree with 150 to 200 ps of spread, a fall just before a clock edge is seen by some of them at that
edge and by the rest one edge later. Each handshake therefore also holds when its flops take the
reset at two successive edges.

- The held set and the held totals have no reset. Each is loaded at the edge at which its request
  or acknowledge rises, so no unknown reaches STATUS, ERROR_INDEX or the copies, even after
  power-up.
- After a core reset, ``count_sync`` neither loads its held totals nor raises its acknowledge until
  the error report's settle count has run out (``settled``, the top bit of the count). A copy taken
  across a core reset is then a total from before it or one from after it.
- The core sends a report only when the request has been low for two edges. A flop without reset,
  ``request_before``, holds the request of the previous edge. A reset that clears the request one
  edge before it reaches the settle count and the pending set then finds no send in between, and
  the held set stays as the APB side may be capturing it.
- The held totals load on registered terms only, without the core reset, and only when the
  acknowledge has been low for two edges (``acknowledge_before``). Every held total then loads at
  the same edge or none does, and a reset that clears the acknowledge an edge before the request
  synchronizer and the settle count lets no load in while a take may be pending.
- BASE clears at every ``pclk`` edge that follows an edge at which the APB side was in reset, once
  CTRL.enable is low. A flop without reset, ``reset_seen``, records the reset of the previous edge.
  For a reset of two edges or more this clears BASE at its second edge, one ``pclk`` period after the
  enable fell. A pulse that reaches ``reset_seen`` an edge after the rest of the APB side clears BASE
  at the first edge after the release. BASE keeps its reset value of 0, so it is never unknown after
  power-up (design review, D2), and it reads 0 after every release.
- The APB side raises the acknowledge one ``pclk`` edge after STATUS and ERROR_INDEX have taken the
  report. A flop ``taken`` follows ``event_valid``, the acknowledge rises on it, and the APB side
  does not capture while ``event_valid`` or ``taken`` is high. A report that ``presetn`` cuts before
  STATUS takes it still has its request standing, so the APB side captures it again after the
  release. A fall at the acknowledge's own edge meets a report that STATUS already holds, which
  ``presetn`` clears as it clears every report there. The handshake of every report is two ``pclk``
  cycles longer than in release 3.0.

The settle count is long enough for the counter copies too. The core's acknowledge falls at the first
``clk`` edge of the reset. A copy of it can still be in the APB side's synchronizer, whose first
flop may have taken it at the last ``pclk`` edge before the fall, or have gone metastable at the
first edge after it and settled high. The second flop passes it on one edge later, and the copy registers
take the held totals at the edge after that. The pending take therefore comes at the third ``pclk``
edge after the fall at the latest, within three ``pclk`` periods, which is 37.5 ns at the slowest
``pclk`` that the integration notes allow (80 MHz). The held totals change next at edge 67 after
``rst_n`` rises, at least 64 ``clk`` cycles (53.3 ns) after the fall, so 15.8 ns are left. The error
report's own wait stays the tighter one. Its acknowledge still falls one edge after the synchronized
request, as before, so the worst case remains four ``pclk`` edges and three core cycles, 52.5 ns at
80 MHz.

For BASE the margin is larger. The core sees the enable fall within three ``clk`` edges (2.5 ns) of
``presetn``, while BASE clears at least one ``pclk`` period (10 ns) after the enable fell.

The two-edge rules hold while the reset tree's spread stays below one period of the clock of the
handshake, 833 ps for ``clk`` and 10 ns for ``pclk``, since every flop then sees the reset by the
edge after the first one that any of them sees.

Release 3.1 is made as an ECO on the routed database of release 3.0, because the compact derivative
is the block of the next chip. Its level is ``kvg-compact-eco`` (``signoff/kvg_compact_eco.toml``,
which takes the locked limits of ``kvg-compact``), built in ``build/kvg_compact_eco``, and the RTL
change is ``eco/rtl_3_1.patch`` and ``eco/rtl_3_1_races.patch`` on top of the patches of release
1.2. Outline, pins, ports and the clock tree are frozen. The change is made in metal only, in two
steps on the routed database: the crossing fix (``flow/crossing_eco.tcl``) and then the two-edge
rules (``flow/race_eco.tcl``). The reset terms are rewired out of the held registers' next-state
logic, and ``reset_seen``, ``request_before``, ``acknowledge_before``, ``taken`` and the gating take
spare cells, which the spare plan keeps near every crossing register. If the netlist needs more than the spares within
reach give, the fix becomes a functional ECO on the routed database as in release 1.1, and the run
record says why. Hold on the changed ends is repaired with 5 ps in hand, because the derivative's
flow read up to 4.7 ps more hold slack than sign-off.

The crossing tests apply each reset alone at every phase of each handshake, in mid-traffic, with
``pclk`` at 100 MHz and at 80 MHz. They assert that no register that the other clock captures changes
within the setup and hold window of a capturing edge while a capture can be pending, and they check
the outcomes of the table above: a report cut by ``rst_n`` whole or absent, a report in flight at
``presetn`` reported after the release, every copy equal to a total that the core held, and BASE as
written at an entry, or no entry. The BASE rounds place ``presetn`` against the end of a drain with
CTRL.enable at 1, and one round reads BASE in four-state simulation after power-up. The tests must
fail on the RTL of release 3.0 in each of the four cases and pass on that of release 3.1.

A second check delivers the reset to two groups of flops of one handshake at different times, 0 ps
and 150 or 200 ps after the reset synchronizer's output, in both orders and at every fall time
around the edge of the race, and checks the same outcomes at the APB port, with the capture-window
monitor on the held totals. It must fail on release
3.1 without the two-edge rules in each of the four handshakes and pass with them.
