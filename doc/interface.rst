Isthmus-KVG interface
=====================

Isthmus-KVG has four interfaces: a 64-bit index stream from the attention sequencer, an AXI4 read
channel to the HBM router, four 512-bit consumer ports with tile credits toward the matrix arrays, and
an APB port on its own clock for software. What can be seen at these pins is specified here fully
enough to verify the block from, and the testbench is written from it. How the block works inside is
in the specification.

All core ports are synchronous to the rising edge of ``clk`` and all APB ports to the rising edge of
``pclk``. The two clocks are asynchronous to each other.


Cycle numbering
---------------

Cycle c is the clock period that ends at the rising edge called the end of cycle c. A transfer happens
in cycle c when its valid and ready (or a credit pulse) are high at the end of cycle c. A register
holds a value in cycle c+1 when it was loaded at the end of cycle c, and a beat is "on the port in
cycle c" when ``consN_valid`` is high during cycle c.


Ports
-----

N is 0 to 3. The budget is the external delay in ps against the mean clock arrival at the block's
registers, with a minimum of 0 for hold.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 8 7 10 43

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     - south
     -
     -
     - core clock, 833 ps
   * - ``rst_n``
     - in
     - 1
     - south
     - async
     -
     - core reset, active low
   * - ``idx_valid``
     - in
     - 1
     - west
     - clk
     - 350
     - index word offered
   * - ``idx_data``
     - in
     - 64
     - west
     - clk
     - 350
     - lane p (bits 16p+15 to 16p) is the tile for port p, 16'hFFFF for none
   * - ``idx_ready``
     - out
     - 1
     - west
     - clk
     - 350
     - the block takes a word at the end of this cycle if ``idx_valid`` is high
   * - ``m_axi_arvalid``
     - out
     - 1
     - south
     - clk
     - 300
     - read request
   * - ``m_axi_araddr``
     - out
     - 40
     - south
     - clk
     - 300
     - byte address of a 4 KB tile, bits 11 to 0 always 0
   * - ``m_axi_arready``
     - in
     - 1
     - south
     - clk
     - 300
     - the router takes the request
   * - ``m_axi_rvalid``
     - in
     - 1
     - south
     - clk
     - 300
     - read beat offered
   * - ``m_axi_rdata``
     - in
     - 512
     - south
     - clk
     - 300
     - beat data, bits 128s+127 to 128s under slice s
   * - ``m_axi_rlast``
     - in
     - 1
     - south
     - clk
     - 300
     - last beat of a burst
   * - ``m_axi_rresp``
     - in
     - 2
     - south
     - clk
     - 300
     - 0 is OKAY, 1 to 3 mark the tile (there are no exclusive reads, so EXOKAY is an error)
   * - ``m_axi_rready``
     - out
     - 1
     - south
     - clk
     - 300
     - high whenever the core is out of reset
   * - ``consN_valid``
     - out
     - 1
     - north for 0 and 1, east for 2 and 3
     - clk
     - 420
     - a beat is on the port in this cycle
   * - ``consN_last``
     - out
     - 1
     - as above
     - clk
     - 420
     - with beat 63 of a tile, low otherwise
   * - ``consN_error``
     - out
     - 1
     - as above
     - clk
     - 420
     - with beat 63 of a marked tile, low otherwise
   * - ``consN_data``
     - out
     - 512
     - as above
     - clk
     - 420
     - beat data, undefined while ``consN_valid`` is low
   * - ``consN_credit``
     - in
     - 1
     - beside port N
     - clk
     - 450
     - one-cycle pulse, one tile credit
   * - ``pclk``
     - in
     - 1
     - west
     -
     -
     - APB clock, 10 ns (80 to 100 MHz)
   * - ``presetn``
     - in
     - 1
     - west
     - async
     -
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - west
     - pclk
     - 4,000
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - west
     - pclk
     - 4,000
     - byte address, bits 1 and 0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - west
     - pclk
     - 4,000
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - west
     - pclk
     - 4,000
     - read data, loaded in each setup phase and held until the next
   * - ``apb_pready``
     - out
     - 1
     - west
     - pclk
     - 4,000
     - high whenever the APB side is out of reset (zero wait states)
   * - ``apb_pslverr``
     - out
     - 1
     - west
     - pclk
     - 4,000
     - error response, loaded with the read data and held until the next load
   * - ``scan_en``
     - in
     - 1
     - west
     -
     - static
     - 0 in function, 1 in scan shift
   * - ``scan_in``
     - in
     - 16
     - west
     - shift
     -
     - chain inputs, unread in the RTL (chains are stitched in the layout)
   * - ``scan_out``
     - out
     - 16
     - west
     - shift
     -
     - chain outputs, 0 in the RTL

The block is an AXI4 read master with only the ports above. The other AR fields are tied at the
router (one ID, ARLEN 63, ARSIZE 64 bytes, burst INCR), and RID is not used. Every AR asks for one
whole tile of 64 beats.


Index stream
------------

One accepted word is one step. Lane p names the tile that port p needs next, or holds 16'hFFFF when
port p takes nothing in that step, so tiles are numbered 0 to 65534. Lanes of one step with the same
index form one job whose port mask is those lanes, and a step with k distinct indices other than
16'hFFFF has k jobs. A word with all four lanes 16'hFFFF is taken and then discarded. It has no job,
no effect on any port and does not occupy the step FIFO.

``idx_ready`` is high only while the core is out of reset, in the enabled state, and the index queue
has room. While those hold, the block takes one word per cycle. A word is taken whenever ``idx_valid``
and ``idx_ready`` are high at the same edge, and a taken word is always fetched and delivered, even
if the enable falls later. There is no other flow control on the stream.


AXI read channel
----------------

The address of the tile with index x is ``{BASE + x, 12'h000}``, where the 28-bit sum wraps, so the
address is (BASE x 4096 + x x 4096) mod 2\ :sup:`40`. BASE is the value captured at the last entry
into the enabled state.

ARs are issued in allocation order, one per allocated slot. ``m_axi_arvalid`` stays high with a stable
address until ``m_axi_arready`` is high. The router must return the bursts in AR order. The block
never fetches a tile while a valid, unmarked copy of it is resident. Which free slot is reused, and
so which copies stay resident, is not specified.

R beats are taken in every cycle in which ``m_axi_rvalid`` is high and the core is out of reset. Beat
k of a burst (counted from 0) is beat k of its tile. The block handles a burst that does not keep the
rules as follows, and the testbench checks these outcomes:

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Burst
     - Seen at the consumer ports
     - Status
   * - RRESP other than 0 on any beat
     - the tile's 64 beats, ``consN_error`` high with beat 63
     - ``resp_error``, index
   * - RLAST with beat k below 63
     - 64 beats, beats k+1 to 63 undefined and filled with beat k, ``consN_error`` high with beat 63
     - ``early_last``, index
   * - beat 63 without RLAST
     - 64 beats, ``consN_error`` high with beat 63. Later beats are dropped up to and including the
       one with RLAST. RRESP other than 0 on a dropped beat also sets ``resp_error`` for the tile
     - ``missing_last``, index
   * - a beat with no AR outstanding
     - nothing
     - ``stray_beat``
   * - a correct burst
     - 64 beats, ``consN_error`` low
     - nothing

A tile is marked, and its event raised, at the edge that takes the beat that breaks the rule. A step
whose word is taken at that edge or later never hits the marked copy, so the tile is fetched again.
A step taken earlier may still hit it, and then gets it with ``consN_error``, or miss it. Which of
the two happens is free. The slot
of a burst that lacked RLAST is not reused before its RLAST has been taken.


Consumer ports
--------------

A job delivers the tile's 64 beats in order to every port in its mask, and all those ports see beat
i in the same cycle. ``consN_valid`` is high exactly in beat cycles, ``consN_last`` is high with
beat 63 only, and ``consN_error`` is high with beat 63 of a marked tile only. Both are low in every
cycle in which ``consN_valid`` is low. Beats of two tiles are never interleaved on a port, and a
port receives its jobs in step order, skipping steps whose lane p is 16'hFFFF. The beats of a tile
may have gaps, and a port has no ready signal, so it must take a beat in every cycle in which
``consN_valid`` is high.

A tile can start on port N only while port N holds a credit, so an array never receives more tiles
than it has credited.


Credits
-------

Each port has a credit count from 0 to 31, which is 0 after reset. Every cycle in which
``consN_credit`` is high adds one credit, from the core's leaving reset on, so a pulse two cycles
long is two credits. A job start takes one credit from every
port in the job's mask, and a job can start in cycle c only if each of those counts is at least 1 in
cycle c, so a pulse in cycle c can be used from cycle c+1.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - In one cycle
     - Count in the next cycle
   * - a pulse, no take
     - count + 1, or 31 if the count was 31, in which case the pulse is dropped and
       ``credit_overflow`` bit N is set
   * - a take, no pulse
     - count - 1
   * - a pulse and a take
     - count unchanged, at 31 too (no overflow)

The start cycle of a job lies between the cycle after the port's previous last grant and the cycle
of the job's own first grant, which is six cycles before its first beat is on the port. Within those
bounds it is not specified, so a test of the overflow sends its pulses while the port has no job
waiting.


Cycle offsets
-------------

These offsets are fixed and the testbench measures its figures from them.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Event
     - Offset
   * - slot allocated in cycle c
     - ``m_axi_arvalid`` high from cycle c+2, if no earlier AR is still waiting (allocation offset 2)
   * - R beat taken in cycle a
     - in the AXI input register in a+1, in the fill station in a+2, written to its bank at the end
       of a+2, readable (grantable) from cycle a+2
   * - R beat taken in cycle a
     - no read of the same bank can be granted in cycle a+1
   * - read granted in cycle c
     - on every port of the job's mask in cycle c+6
   * - started job waiting for its own fill, beat i taken in cycle a\ :sub:`i`, no older job on
       the bank
     - beat i on its ports in cycle a\ :sub:`i` + 8
   * - last beat of a job granted in cycle c
     - the port's next job can be granted from cycle c+1, so the port can take a beat in every cycle
       across tiles
   * - use count of a slot reaches 0 at the end of cycle c (last grant in c, burst done)
     - the slot can be allocated in cycle c+1, so its next AR can be high from cycle c+3

A job's beat i is granted once beat i is filled, the job has started, and the bank is not taken by the
fill or by an older job. No beat is therefore on a port earlier than 8 cycles after its R beat was
taken. With no conflicts, a job that waits on its own fill sees every beat exactly 8
cycles after its R beat was taken, and a job on a resident tile sees one beat per cycle.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - the same index in two or more lanes of one step
     - one job for those ports, one fetch, the beats in the same cycles on all of them, one credit
       taken from each
   * - the same index in a later step, tile resident (valid and unmarked)
     - a hit. No AR, the tile is delivered again as a job of its own, HITS counts it
   * - the same index in a later step while the tile is still being fetched
     - a hit on the same slot. No second AR, the job follows the fill
   * - the same index in the next step, resolved in the same cycle as the first step's miss
     - joins the slot being allocated. No second AR, counted as a hit
   * - the same index in a step taken at or after the marking beat
     - a miss. A new AR into another slot, while the jobs already naming the marked tile get it with
       ``consN_error``
   * - a hit on a free slot in the cycle in which that slot would be allocated
     - the hit wins and revives the tile with no fetch. The miss of that cycle takes the next free slot
       in round-robin order, or waits if there is none
   * - the last grant of one job and a new use of the same slot in one cycle
     - the use count is unchanged and the slot stays in use
   * - a miss while no slot is free
     - resolution stops. Intake goes on until the queue is full
   * - a fill write and a read on one bank
     - the fill is written. The read is granted one cycle later and all its later beats follow one
       cycle later too
   * - two jobs asking for one bank in one cycle
     - the job of the earlier step is granted, then the job whose lowest port is lower. The other
       waits one cycle
   * - a credit pulse and a take in one cycle, or a pulse at a count of 31
     - as in the table under Credits
   * - a write of BASE while CTRL.enable is 1
     - refused: ``apb_pslverr`` 1, BASE unchanged
   * - a write of BASE while CTRL.enable is 0 but the core is still draining
     - accepted. The core uses the new BASE from its next entry into the enabled state
   * - CTRL.enable set to 1 while the core drains
     - the core enters the enabled state only once it is idle. STATUS.busy stays 1 meanwhile
   * - a write of one to a STATUS bit and a new event for that bit in the same ``pclk`` cycle
     - the event wins and the bit reads 1 afterwards. Bits written with 0 are unchanged
   * - several tile events before software reads STATUS
     - their flags are ORed, and ERROR_INDEX holds the index of the first tile marked while STATUS
       bits 1 to 3 were all 0 (see Error reports)
   * - a write of one to STATUS bits and a report taken into STATUS at the same ``pclk`` edge
     - the report's flags are set after the edge and the written bits that the report does not
       carry are cleared. ERROR_INDEX takes the report's index if the report carries a tile flag and
       no bit of 1 to 3 stays set from before the edge
   * - a tile marked while a report is in flight
     - the tile goes into the next report, which is sent once the handshake of the first has ended.
       It changes ERROR_INDEX only if STATUS bits 1 to 3 are all 0 when that report is taken
   * - an error event in flight when ``presetn`` is asserted, or raised while it is low
     - reported after ``presetn`` ends, taken into STATUS at edge 6 at the earliest, and ERROR_INDEX
       takes its index. An event already reported may be reported a second time (the order is free).
       Releases 1.2, 2.0 and 3.0 can lose a report that ``presetn`` cuts in the ``pclk`` cycle after
       its capture (see Resets)
   * - an error event raised less than 40 ``pclk`` cycles before ``rst_n`` is asserted
     - may be reported or lost. ``rst_n`` itself never creates an event

A tile rewritten in memory while a valid copy is resident is not fetched again. The block delivers
the old copy until the enable has been cleared, STATUS.busy has read 0 and the enable has been set
again, which clears every tag.


Control states
--------------

The core is disabled after ``rst_n``. It enters the enabled state when the synchronized CTRL.enable is
1 and the core is idle, and at that moment it captures BASE and clears every tag. It leaves the
enabled state when the synchronized enable is 0. A word can still be taken at the third ``clk`` edge
after CTRL.enable falls, by a write or by ``presetn``, or at the fourth if the synchronizer takes the
change an edge late, and at no later edge. While disabled, ``idx_ready`` is low and everything
already taken is still fetched and delivered.

The core is idle when no taken word or step is pending and no AR is queued or outstanding.
STATUS.busy is 1 while the core is enabled or not idle.


APB registers
-------------

The APB side has zero wait states. ``apb_pready`` is high whenever the APB side is out of reset, from the
cycle after the third ``pclk`` edge that follows the rise of ``presetn``. Read
data and ``apb_pslverr`` are given in the access phase, and a write takes effect at the edge that
completes it. An access to an unmapped address returns 0 with ``apb_pslverr`` 1 and has no effect.
A write to a read-only register or bit is ignored with ``apb_pslverr`` 0. Bits not listed read 0.

``apb_prdata`` and ``apb_pslverr`` are defined in every cycle. Both are loaded at the edge that ends
a setup phase and hold their values until the next load. ``apb_prdata`` is loaded with the read data
for a read of a mapped register and with 0 for a write or an unmapped address. ``apb_pslverr`` is
loaded with 1 for an unmapped address or a write of BASE while CTRL.enable is 1, and with 0 for any
other transfer. For a transfer held over a reset release the load comes at edge 3 instead (see
Resets). Between transfers the two ports therefore show the response of the last transfer. For
example, after a refused write of BASE they show 0 and 1 until the next setup phase ends. Both are
cleared at every ``pclk`` edge at which the APB side is in reset, so they read 0 from the first edge
after ``presetn`` falls until a transfer after the release loads them.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 7 8 53

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000
     - CTRL
     - [0]
     - RW
     - 0
     - enable
   * - 0x004
     - BASE
     - [27:0]
     - RW
     - 0
     - tile base, address bits 39 to 12. Refused while CTRL.enable is 1
   * - 0x008
     - STATUS
     - [0]
     - RO
     - 0
     - busy: the core is enabled or not idle
   * -
     -
     - [1]
     - W1C
     - 0
     - resp_error: a tile was marked for RRESP other than OKAY
   * -
     -
     - [2]
     - W1C
     - 0
     - early_last: a tile was marked for RLAST before beat 63
   * -
     -
     - [3]
     - W1C
     - 0
     - missing_last: a tile was marked for beat 63 without RLAST
   * -
     -
     - [4]
     - W1C
     - 0
     - stray_beat: an R beat with no AR outstanding was dropped
   * -
     -
     - [11:8]
     - W1C
     - 0
     - credit_overflow: bit 8+N, a credit pulse on port N was dropped at 31
   * - 0x00C
     - ERROR_INDEX
     - [15:0]
     - RO
     - 0
     - index of the first tile marked while STATUS bits 1 to 3 were all 0. Not cleared by the W1C
       bits
   * - 0x010
     - TILES_FETCHED
     - [31:0]
     - RO
     - 0
     - copy of the core's count of bursts completed (RLAST taken for an outstanding AR), modulo
       2\ :sup:`32`
   * - 0x014
     - HITS
     - [31:0]
     - RO
     - 0
     - copy of the core's count of (step, slot) pairs that did not allocate, modulo 2\ :sup:`32`
   * - 0x018
     - LOOKAHEAD
     - [7:0]
     - RO
     - param
     - the ``LOOKAHEAD`` parameter

Every (step, slot) pair either allocates a slot or counts as a hit, so once the block is quiet HITS
plus the number of ARs equals the number of jobs, and TILES_FETCHED equals the number of ARs.

STATUS.busy, the error bits, ERROR_INDEX and the counter copies reach the APB side through
synchronizers and handshakes. Each reflects an event or a change of the core within 40 ``pclk``
cycles (across a core reset, see Resets), and the testbench waits that long before it compares them.


Error reports
-------------

The core collects its error events (the three tile flags, stray beats and credit overflows) into
reports, and only one report is in flight to the APB side at a time. A report holds every event
raised since the previous report was sent, and its index is that of the first tile marked in it. The
core sends a report in the cycle after it holds an event, or once the handshake of the report in
flight has ended. In release 3.1 the APB side acknowledges a report one ``pclk`` edge after STATUS
takes it, and the handshake takes up to about 10 ``pclk`` cycles. Releases 1.2, 2.0 and 3.0
acknowledge at the capture, two ``pclk`` edges earlier, and take up to about 8. A report is taken
into STATUS at one ``pclk`` edge: its flags are ORed into STATUS at that edge, and ERROR_INDEX is
loaded with its index at the same edge if both of these hold:

* the report carries at least one of the three tile flags;
* none of STATUS bits 1 to 3 stays set after the edge from before it. A bit that a write completing
  at the same edge clears does not stay set.

ERROR_INDEX therefore names the first marked tile of a group of faults, and it is loaded again only
after software has cleared bits 1 to 3. For example, a burst returned with RRESP SLVERR marks tile
0x0012, and a later burst with RLAST on beat 10 marks tile 0x0034 before software reads. STATUS then
reads 0x6 (resp_error and early_last) and ERROR_INDEX reads 0x0012, whether the two tiles came in one
report or in two. After software writes 0xE to STATUS, the next marked tile loads ERROR_INDEX again.
A report that carries only stray_beat or credit_overflow flags never changes ERROR_INDEX.

Release 1.0 loaded ERROR_INDEX from every report with a tile flag and kept the last marked tile of
a report, so it named the most recent marked tile.


Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer. The edges below
are the rising edges of the reset's own clock after the reset input rises. A reset pulse of any
width is taken, down to one shorter than a cycle of its clock.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - ``rst_n``
     - Core side
   * - while low
     - ``idx_ready``, ``m_axi_arvalid``, ``m_axi_rready`` and every ``consN_valid``, ``consN_last`` and
       ``consN_error`` are low, falling at once with ``rst_n``. No word, beat or credit is taken
   * - edges 1 and 2
     - still in reset. Nothing sampled at these edges counts. ``m_axi_rready`` rises after edge 2
   * - edge 3
     - the core leaves reset. A credit pulse or an R beat is taken at edge 3 at the earliest (an R beat
       then is a stray beat, since no AR is outstanding). ``idx_ready`` can be high only after edge
       3, because the core must first enter the enabled state

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - ``presetn``
     - APB side
   * - while low
     - ``apb_pready`` is low, falling at once with ``presetn``. A transfer waits
   * - edges 1 and 2
     - still in reset. Nothing sampled at these edges counts
   * - edge 3
     - the APB side leaves reset. A transfer waiting in its access phase has its read data and
       ``apb_pslverr`` registered at this edge, and ``apb_pready`` rises after it
   * - edge 4
     - the first edge at which a transfer can complete. A read held over the release returns the
       register's value, as any other read. A write takes effect when it completes

``rst_n`` alone clears the core: queue, steps, tags, use counts, credits, outstanding reads, the counter
totals and pending events. The APB registers keep their values, STATUS and ERROR_INDEX included, so
a block whose CTRL.enable is still 1 re-enters the enabled state once the synchronized enable is
seen, with the BASE held in the register. Bursts in flight are not delivered. The router, sequencer
and arrays share ``rst_n``, so they drop them too. The APB side runs on through a core reset. While
``rst_n`` stays low, STATUS.busy reads 0 from 40 ``pclk`` cycles after its fall. The counter copies
show totals counted from the release within 40 ``pclk`` cycles of edge 67.

A report that was in flight when ``rst_n`` fell reaches STATUS whole or not at all. In releases 1.2,
2.0 and 3.0 this fails if the reset lands in the capture window of the ``pclk`` edge that takes the
report, and STATUS and ERROR_INDEX can then take a mix of the report's bits and zeros (design
review, E4). The first event after the release starts a new report, whatever the width of the pulse.
The core sends no report before edge 67, because until then it takes no acknowledge from the APB
side: one of the report that the reset cut short can still arrive in that time. The first report
holds every event raised from edge 3 until it is sent, with the index of its first marked tile, and
it reaches STATUS within 40 ``pclk`` cycles of the release. An event at edge 3 itself can only be a
stray beat or a dropped credit pulse, so it sets its STATUS bit and leaves ERROR_INDEX unchanged. Up
to release 1.1 the core needed ``rst_n`` low for at least 5 ``pclk`` cycles, and a shorter pulse
that cut a report in flight could lose the first report after the release.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - ``clk`` edge after ``rst_n`` rises
     - Error reports
   * - edges 1 and 2
     - in reset: the pending set, the request and the settle count are cleared. The report's held
       data keeps its value (releases 1.2, 2.0 and 3.0 clear it)
   * - edges 3 to 66
     - events collect in the pending set. The settle count runs from 1 to 64, and an acknowledge
       that arrives meanwhile is ignored
   * - edge 67
     - the request of the first report rises, if an event is pending. The report is taken into
       STATUS at the fourth or fifth ``pclk`` edge after edge 67

TILES_FETCHED and HITS keep the last copy taken before a core reset until the first copy after it,
which counts from the release. In release 3.1 the core answers the copy request no earlier than edge
67, so every copy is a total that the core held, from before the reset or from after it. Releases
1.2, 2.0 and 3.0 answer from edge 5 on, and a reset that falls while a copy is being taken can give
one copy that the core never held, a mix of two totals (design review, D1). The copy after it is
right again.

``presetn`` alone returns every APB register, status bit, ERROR_INDEX and the counter copies to 0.
CTRL.enable is then 0, so the core leaves the enabled state and drains everything it has taken. The
core's totals are not cleared, so TILES_FETCHED and HITS read 0 at first and the core's totals again
within 40 ``pclk`` cycles. Events that were pending or in flight are reported after ``presetn``
ends, and the first report is taken into STATUS at edge 6 at the earliest. A read whose setup phase
ends at edge 6 still shows the error bits of STATUS and ERROR_INDEX as 0 (STATUS.busy comes through
its own synchronizer and can read 1 while the core drains). Since STATUS is 0 until then, the first
report after the release with a tile flag loads ERROR_INDEX. The core runs on through an APB reset,
and ``idx_ready`` falls as after a write of CTRL with 0 (section Control states). Words taken before
that are delivered.

In release 3.1 the reports in flight include one that the APB side had captured but not yet taken
into STATUS when ``presetn`` fell. Its acknowledge rises only at the ``pclk`` edge after STATUS has
taken the report, so the core's request still stands and the report is taken again after the
release. A report that STATUS holds when ``presetn`` falls is cleared with STATUS, and it is taken
again after the release if the reset also keeps its acknowledge from rising. In releases 1.2, 2.0
and 3.0 the acknowledge rises at the capture, and a report cut by ``presetn`` in the ``pclk`` cycle
after its capture is lost (design review, D4).

In release 3.1 BASE keeps its value through the first ``pclk`` edge after ``presetn`` falls and is 0
from the second on, and at the latest from edge 3 after the release, before a write can complete. The core sees the enable
fall within three ``clk`` cycles of ``presetn``, so an entry into the enabled state in those cycles,
as at the end of a drain with CTRL.enable set again, captures BASE as written. In releases 1.2, 2.0
and 3.0 BASE is cleared at the first edge, and such an entry can capture a mix of BASE and 0, from
which the words taken before the core sees the enable fall are fetched (design review, D3). In every
release BASE reads 0 after the release.


Testbench figures
-----------------

The testbench sees only the ports, so each figure is computed from port events and the offsets
above. The workload run streams full-multicast steps (all four lanes name the same new tile), keeps
credits always present and uses a memory of fixed latency that returns one beat per cycle. The
steady state leaves out the first 16 and the last 16 tiles.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Figure
     - Computed from
     - Limit
   * - ``tile_interval_cycles``
     - workload run: the mean spacing in cycles between beats taken with RLAST, over the steady state
     - at most 64
   * - ``port0_latency_cycles`` to ``port3_latency_cycles``
     - workload run: the largest (cycle of the beat on port N - cycle its R beat was taken - 2) over
       all beats of port N
     - at most 6, equal at all ports
   * - ``port_rate_beats_per_cycle``
     - workload run: for each port, beats received over the cycles from its first to its last beat
       inclusive, and the smallest of the four
     - at least 1.0
   * - ``slot_recycle_cycles``
     - recycle run: credits are held back until all 16 slots are pending with a miss waiting, then one
       credit is released. (cycle ``m_axi_arvalid`` rises - 2) - (cycle of the released job's last
       beat on the port - 6)
     - at most 1

Subtracting 2 from the latency removes the fill path, because a beat taken in cycle a can be granted
from cycle a+2, so the figure is the grant-to-port latency of a job that waits on its fill. In the
recycle figure the first term is the allocation cycle and the second the last grant.
