.. ==============================================================
.. specification.rst
.. FRU design specification, floorplan and clocking
.. ==============================================================

================================
FRU specification and plan
================================

The engine-failover replay and flow re-homing unit (FRU) sits between a 400 Gb/s port's parser (west) and
the inspection-engine fabric (east). Each packet is hashed to one of 4,096 buckets, each bucket is owned by
one engine, and the packet is sent to that engine at one beat per cycle. A copy of the packet is kept in a
64 KB retention buffer until the engine acknowledges it. When an engine misses three heartbeats, its buckets
move round-robin to live engines, its unacknowledged packets are replayed in order to the new owners, and
new packets for those buckets are held until the replay has left.

The block is one flat ASAP7 level, ``fru``, clocked at 1.5625 GHz (640 ps). Its sizing parameter
``ENGINES`` (legal 8 to 40) sets the number of engines tracked and the number of descriptor macros. The
tape-out level ``fru_lp`` (section 14) is built at 32, the planned count, which is the default of its RTL.
The earlier levels are built at 28, the default of the base RTL, chosen after the first placements because
it comes nearest the estimate of 85,000 placed cells (runs/first-count.rst). Throughput does not depend on
it. Ports, registers, reset behaviour and the outcome of every collision at the pins are given in "FRU
interface specification" and are not repeated here.

No synthesis or layout run has produced a figure in this document yet. Sizes are calculated from the kit's
LEF views and cell libraries and are planning estimates. SRAM timing rests on the macros' typical-only
model and is an estimate as well.

1. Function and data flow
=========================

A packet passes through the units below in this order. Normal operation is described first, and failover
in section 5.

Ingress
   The west-edge registers take one 256-bit beat a cycle with its keep, last flag and, on the first beat,
   the 104-bit 5-tuple. Framing counts the beats of each packet and cuts a packet at its 64th beat.

Hash
   The tuple is reduced to a 12-bit bucket by a CRC-12 (polynomial 0x80F), computed as a flat XOR network
   in one cycle.

Bucket table
   One ``fakeram_256x128`` holds 16 buckets a row, one byte each. It is read once a packet. The remap scan
   and the replay and release owner reads use its free cycles.

Retention buffer
   Every accepted beat is written to the retention buffer in the cycle after its hash, so the live copy
   never waits for the lookup. Page p, beat k is stored in bank {p[0], k[1:0]}, row p[8:1]. Each of the 8
   banks is four ``fakeram_256x64`` side by side, one 64-bit slice each. Replays and releases read the
   buffer back through an 8:1 return.

Pages
   A page is 128 bytes (4 beats), and a packet takes one page per 4 beats. Free pages are tracked in a
   512-bit bitmap in flops, with two free pages always prefetched. The next page of a packet and a
   last-page flag are kept per page in two link macros (macro p[0], row p[8:1]).

Windows
   Each granted packet gets a 32-bit descriptor in its engine's window (32 slots) in the descriptor macros.
   Engine e uses macro e/8, row {e[2:0], slot}. The live descriptor is written at the packet's last beat,
   when its length is known.

Scoreboard
   Per engine, flops hold the tail, head and free pointers, a 32-bit acknowledgment bitmap and the start
   page of each slot. Both message channels are decoded every cycle. The head advances over contiguous
   acknowledged slots, and the free pointer follows as each slot's pages are returned to the bitmap.

Failover
   The heartbeat monitor, remap scan, replay walk and hold-queue release (section 5).

Hold queue
   One ``fakeram7_256x32`` used as a circular queue of 256 descriptors, for packets whose bucket is being
   re-homed.

Egress
   The egress FIFO takes the live beats from the delay line. At its head the arbiter grants replays first,
   then released packets, then live packets, and allocates the sequence number from the owner's tail. The
   FIFO head and the retained (replayed or released) packets have a state machine each, so the beats of a
   held packet leave the FIFO for the hold queue while a retained packet is sent. Live and retained packets
   share the east-edge registers, which drive ``eg_*``, and are not interleaved.

The memory words are laid out as the table below gives.

=================  ========  ===========================================================
Word               Bits      Fields
=================  ========  ===========================================================
Bucket entry       8         [5:0] engine, [6] draining, [7] spare (0 until the parity change)
Descriptor         32        [31:20] bucket, [19:9] length minus one, [8:0] start page
Hold-queue entry   32        same as the descriptor
Link entry         32        [8:0] next page, [9] last page of its packet, other bits 0
=================  ========  ===========================================================

2. Pipeline and latency
=======================

A live, uncontended packet takes the path in the table below. Cycle 0 is the cycle of its first beat's
handshake at ``in_*``, and the other beats follow through the same delay line one cycle apart.

=====  ==============================  ==================================================================
Cycle  Units                           Work in the cycle
=====  ==============================  ==================================================================
0      ``fru_ingress``                 West-edge registers capture the beat and the tuple
1      ``fru_lookup``, ``fru_pages``   CRC-12 to the bucket, first page taken from the prefetched pair
2      ``fru_lookup``, retention       Table read issued for row bucket[11:4], beat written to its bank
3      ``fru_lookup``                  Table data arrives, byte select and remap bypass only, registered
4      delay line                      Beat and bucket byte cross the retention array to the east region
5      ``fru_egress``                  Liveness, draining and class decided, beat enters the FIFO
6      ``fru_egress``                  Grant at the FIFO head, sequence number from the owner's tail
7      ``fru_egress``                  East-edge registers drive ``eg_*``
=====  ==============================  ==================================================================

The planned latency is 7 cycles against the specification's bound of 8, with the FIFO flow-through when
empty. Cycle 3 is the tightest. The table macro's clock-to-output is 218 ps in its typical-only view, or
218 x 1.10 x 1.05 = 252 ps with the 10% derate for the typical-only model and 5% OCV. With 20 ps of setup
uncertainty and about 28 ps of flop setup, 640 - 252 - 20 - 28 = 340 ps remain for the byte select and the
bypass mux. The liveness check is kept out of that cycle, because the estimate with it there was about 86 ps short.
If a cycle must be won back later, the hash can drive the table address directly in cycle 1.

Sequence numbers are allocated at one point only, the grant, one packet a cycle, for live, replayed and
released packets alike. A replayed or released packet writes its new descriptor after its grant.

3. Memories
===========

All 40 macros, at ``ENGINES`` = 32 as at 28, are the kit's single-port SRAMs, each behind a wrapper module.
The table gives their use and their sizes from the LEF views.

==================  ===================  =====  ===============  =============================================
Function            Macro                Count  Size (um)        Organisation
==================  ===================  =====  ===============  =============================================
Bucket table        ``fakeram_256x128``  1      16.72 x 84.00    256 rows of 16 buckets, 8 bits each
Retention buffer    ``fakeram_256x64``   32     16.72 x 42.00    8 banks of 4 macros, 512 pages of 128 bytes
Page links          ``fakeram7_256x32``  2      8.36 x 42.00     one entry per page, page p in macro p[0]
Descriptor windows  ``fakeram7_256x32``  4      8.36 x 42.00     ceil(``ENGINES``/8), 8 engines x 32 slots each
Hold queue          ``fakeram7_256x32``  1      8.36 x 42.00     256-entry circular queue
==================  ===================  =====  ===============  =============================================

The macros cover 1,404.48 + 32 x 702.24 + 7 x 351.12 = 26,334 um2. Every macro reads or writes once a
cycle, and read data appears after the next clock edge. All their signal pins are on M4 along the left
edge, and they block M1 to M4 over their whole area.

A write to a retention bank wins over a read of the same bank, and the read retries in the next cycle. Live
traffic writes one bank a cycle, and with packets of two beats or more it writes a given bank at most every
second cycle, so a replay read waits at most one cycle. On the hold queue a push wins over a release fetch in
the same cycle, and the fetch waits for a cycle without a push. Pushes are made at the egress grant, at most
one a cycle.

3.1 Descriptor macro load
-------------------------

Freeing a slot never reads the descriptor macro. The start page of every slot is held in flops beside the
scoreboard (9 bits a slot, 9,216 flops at ``ENGINES`` = 32), and the other pages of the packet come from the
link macros. A descriptor macro therefore carries one write per live packet. At line rate with 64-byte
packets that is one write every second cycle, even when all traffic goes to the 8 engines of one macro, and
the free cycles serve the walk's reads. A replay of 64-byte packets whose failed and new owners share a
macro uses every cycle of it (one read and one write a packet). When a write and a walk read wait for the
same macro they take turns, so neither starves, even behind back-to-back 1-beat packets that write every
cycle.

3.2 Link macro load
-------------------

Each page costs its link macro one write (when the packet's next page is taken, or at the last beat) and
one read (when the page is freed, to find the next page and the last flag). At 64-byte line rate that is
half a write and half a read a cycle in total. The free-page search keeps one even and one odd page in the
prefetched pair and takes them in turn where both parities are free, so each link macro carries about half
of that load and has free cycles for the walk.

4. Units and regions
====================

The RTL has one module per file. The table lists the units, hardest first, with the floorplan region of each
(section 9).

==================  ============================================================  ==========================
Module              Function                                                      Region
==================  ============================================================  ==========================
``fru_failover``    heartbeat monitor, remap scan, replay walk, release, drain    east, remap scan west
``fru_scoreboard``  window pointers, acknowledgment bitmaps, start pages,         east, spilling into the
                    head advance and page freeing                                 east ends of both bands
``fru_lookup``      hash, bucket table read, remap bypass                         west
``fru_pages``       free-page bitmap and search, links, freeing                   west
``fru_retention``   write bus, bank arbitration, 8:1 read return                  array channels
``fru_ingress``     west-edge registers, framing, live delay line                 west
``fru_egress``      egress FIFO, arbiter, east-edge registers, ``in_ready``       east
                    credits
``fru_regs``        AXI4-Lite slave, registers, counter reads, interrupt          north band
``fru_telemetry``   two pipeline stages of the through-bus, no reset              south and north bands
``fru``             instances and wiring only
==================  ============================================================  ==========================

Small helpers wrap the macros (``fru_sram_256x128``, ``fru_sram_256x64``, ``fru_sram_256x32``), the clock
gate (``fru_clock_gate``) and the reset pipeline (``fru_reset_pipe``).

4.1 Free-page search and head scan
----------------------------------

The free-page search finds the first free page of each parity in the 512-bit bitmap. It is a prefix OR
over the bitmap, the same prefix problem as carry computation with every position propagating, and it is
built as a parallel-prefix tree of about log2 n stages, in the prefix formulation of
"Fast parallel-prefix Ling carry adders in QCA", section 3. The pages found are loaded into a prefetch of
four entries, from which ingress takes one page for each first beat and for every fourth beat after it. A
search starts when none is loading and the prefetch holds two pages or fewer, and its pages are cleared in
the bitmap one cycle later, so the search has a whole cycle and runs at most every second cycle. A sparse tree with few nodes and short wires, as in the
Brent-Kung structure of "16-bit area efficient Ling carry select adder", section II, suits the bitmap's
spread over the west region. Nodes of valency 4 cut 512 bits to 5 levels, following "Novel high performance
high valency Ling adders", conclusion.

While both parities have free pages, each search finds two, so the prefetch gains one page a cycle, as
much as back-to-back 1-beat packets take. Once every free page of one parity is in use, each search finds
one page, and the prefetch gains one page every second cycle. That is as much as packets of two beats
take, but half of what back-to-back 1-beat packets take. The base block and the parity change let such a
burst outrun the prefetch, and a page in use was then handed out again. With the page prefetch change
(section 13) ``in_ready`` also waits, between packets, until the prefetch can hand out the next first
beat's page.

The head scan of each engine finds the first clear acknowledgment bit at or after the head in a 32-bit
bitmap. It is a 32-bit prefix AND, 5 levels deep with valency-2 nodes. It is repeated for every engine, so
the sparse form is used here too. Any advance rate of at least one slot a cycle meets the throughput.

5. Failover, replay and ordering
================================

The heartbeat monitor counts intervals of HB_INTERVAL core cycles with one global timer. An engine that
sends no heartbeat in an interval has its miss count raised, and a heartbeat clears it. At three misses the
engine is marked failed, the failure is queued for the remap scan, and STATUS.ENGINE_FAILED is set. A failed
engine stays failed until it is restored.

The rules below keep the ordering rule of "FRU interface specification", section 6.3.

1. From the cycle after an engine is marked failed, a packet whose lookup returns a failed owner is not
   sent live. Every push to the hold queue happens at the head of the egress FIFO, in arrival order. A
   packet that reaches the head with a failed owner, or that waits there for a failed owner's full window,
   is pushed to the hold queue there, so no packet waits for a window that can no longer empty.
2. The remap scan reads each table row, gives each bucket of the failed engine the next live engine in
   round-robin order and sets its draining flag, and writes the row back. At the start of the scan the
   pointer is set to (failed + 1) mod ``ENGINES`` and the live set is fixed. Each bucket, in increasing
   order, gets the first live engine at or after the pointer, cyclically, and the pointer moves past it.
   Lookups have priority for the table. A lookup of a row between the scan's read and its write takes the
   row from the scan's bypass register and always honours its draining flag. The scan pointer passes a row
   when the row is read.
3. Draining flags are honoured while the drain is active. When a scan starts with no drain active, flags left
   from an earlier drain are stale, so the scan rewrites them, and only rows behind the scan pointer are
   honoured until the scan ends and the drain becomes active. A scan during an active drain only adds flags.
4. The replay walk of a failure starts when its scan has ended and every packet that entered the block
   before the engine was marked failed has passed the grant or the hold push and, if granted, has been sent
   to its last beat with its descriptor written. An accepted-packet count taken at the failure, compared
   with a completed-packet count, tells when. These conditions hold for the start of a walk. The walk
   visits the slots from head to tail in slot order. A slot whose acknowledgment bit is set has its pages
   freed and sends nothing. Every other slot reads its bucket's new owner from the table, waits for room in
   that owner's window, and is sent with ``eg_replay`` set and the new owner's next sequence number, its
   pages passing to the new descriptor and its keep regenerated from its length. As soon as a slot's packet
   has been granted, the walk goes on to the next slot and reads its descriptor and owner while the packet
   is sent, so consecutive replays follow each other within a few cycles. Slots between the free pointer
   and the head are freed as usual. When the walk ends, the failed engine's window is empty.
5. When another engine fails, every running walk and release stops at its next descriptor boundary and drops
   any pending owner read or window wait. The new failure's scan and walk run, and the stopped walks then
   resume, newest failure first, with fresh owner reads.
6. Once every replay has left, the hold queue is released in order. Each released packet reads its bucket's
   owner again and goes out like a replay but with ``eg_replay`` clear, behind replays and ahead of live
   traffic. From then on a packet for a draining bucket is no longer pushed. It waits at the head of the
   egress FIFO until the hold queue is empty and the last released packet has been granted, and then leaves
   live to its owner, so the packets of a bucket keep their order. A packet whose owner has failed is still
   pushed.
7. The drain ends when no replay is pending, the hold queue is empty, no released packet is between its
   owner read and its grant, and no packet that saw a failed owner at its liveness check is before its hold
   push. Flags are then ignored until the next scan, and a mark for holding set during the drain lapses in
   the cycle the drain ends. Otherwise a marked packet still in the FIFO at a later failure would be pushed,
   and a later packet of its bucket, looked up unmarked after the drain, would leave ahead of it.

A restore of a failed engine stays pending while any scan, walk, release or drain is active. Then the
engine's window is cleared, its miss count cleared and the engine marked live, and STATUS.RESTORE_DONE is
set. A restore gives no buckets back, but later scans may assign buckets to the engine. This keeps a walk
from waiting on the restored engine's own full window.

A packet whose owner is failed at its liveness check (cycle 5) is marked for holding, and the FIFO head holds
a marked packet even if the owner has come back since. A restore must therefore not complete while a packet
that saw the engine failed is still before the head, or a later packet of its bucket, checked with the engine
live, would leave first. Once the failover is quiet, the restore applies in the first cycle in which both of
these hold:

* no first beat is in the lookup stages (cycles 1 to 4 of section 2), because a lookup in its data or owner
  stage in that cycle still reads the engine as failed;
* no packet that saw a failed owner at its liveness check is between that check and its hold push or drop.

The engine is marked live two cycles later, so a packet taken in the firing cycle or after it reaches its
liveness check with the engine live. Back-to-back packets of a failed engine's bucket would never leave such
a cycle, so while the restore waits, ``in_ready`` falls between packets as it does for a page shortage, and it
may rise again two cycles after the firing cycle. The wait is bounded by the rest of the packet in progress
and the beats ahead of the last marked packet in the FIFO.

When no engine is live, a packet whose owner is failed (at the lookup, or at a walk's or release's owner
read) is dropped, its pages are freed and NOLIVE_DROP_COUNT counts it.

The release ends in a bounded time whatever the traffic, because no packet for a draining bucket joins
the queue once every replay has left. Meanwhile the packet waiting at the FIFO head holds back the packets behind it, so the FIFO
fills and ``in_ready`` falls. Each released packet is offered while the one before it is still being sent,
and its first beat follows that packet's last beat within a few cycles, so a full queue of 256 packets of 512
bytes is released in about 5,000 cycles. The port then returns to one beat a cycle, and a restore written
meanwhile completes when the drain ends.

6. Throughput and backpressure
==============================

The block takes one beat a cycle in and sends one a cycle out, sustained, for packets of 64 to 2,048 bytes,
while the sink is ready and the engines acknowledge in time. The bucket table is read once a packet, at most
every second cycle, and a descriptor is written once a packet, so both have free cycles for the scan and
the walk.

``in_ready`` is registered and computed from credits. Egress FIFO credits may stop a packet in its middle. A
shortage of pages or hold-queue room stops ingress only between packets, so a packet that has started always
finishes and never blocks the replay that would free pages. A restore about to apply also stops ingress
between packets (section 5). A new packet starts only while at least 34 pages are free (16 for the new packet,
16 for the packet in progress and 2 for the starts that the registered ``in_ready`` can still admit) and at
least 32 hold-queue entries are free. With the page prefetch change (section 13) a new packet also starts only
when the prefetch can hand out its first page in the cycle after its first beat. At most 14 packets can be between the west edge and
the hold push (section 6.1), so a hold push does not wait in normal operation.

6.1 Egress FIFO depth
---------------------

When the credit count is taken, up to 6 beats can be on their way to the FIFO: the five in the delay line
(cycles 0 to 4) and the one that the registered ``in_ready`` admits before it falls. The FIFO holds these
beats plus two, so its depth is at least 8 beats. PARAMS reports the built depth. With 1-beat packets, the
FIFO and the delay line hold at most 8 + 6 = 14 packets.

6.2 Retention capacity and acknowledgment time
----------------------------------------------

At line rate the block takes one beat every 640 ps (400 Gb/s). A packet holds its pages from its first beat
until its last page is freed, so the pages in use are the page rate times the retention time. Of the 512
pages, the 34 that the start rule of section 6 keeps free are counted as a reserve, which leaves 478. The
table gives the longest retention time that keeps full throughput.

===========  =====  =====  =========  =======  =========  =========  =========  =========
Packet       Beats  Pages  Pages per  Packets  Retention  Retention  Ack time   Ack time
                           cycle      held     (cycles)   (ns)       (cycles)   (ns)
===========  =====  =====  =========  =======  =========  =========  =========  =========
64 bytes     2      1      1/2        478      956        612        942        603
2,048 bytes  64     16     1/4        29.9     1,912      1,224      1,821      1,165
===========  =====  =====  =========  =======  =========  =========  =========  =========

The acknowledgment time is the time an engine may take from the packet's last beat on ``eg_*`` to its
acknowledgment. It subtracts the 7-cycle latency, the packet's own beats, about 4 cycles from the message
register to the free, and one link read per page. 64-byte packets set the limit. "FRU interface
specification", section 4.3, states the resulting rule for the engines (900 cycles from the first beat).

One engine's acknowledged slots are freed at one a cycle. The register that holds the start page at an
engine's free pointer is loaded from the pointer's next value, so the freeing choice may take the same
engine in consecutive cycles.

A single engine's window of 32 slots also bounds the time. With all traffic to one engine in 64-byte
packets at line rate, a packet is granted every second cycle, so a slot must be free again 64 cycles after
its packet's grant. About 8 of these cycles go to the grant, the output registers, the message register,
the bitmap, and the head and free steps. The block therefore keeps full throughput while every
acknowledgment is sampled no later than 56 cycles (35.8 ns) after the cycle in which its packet's last beat
is taken on ``eg_*``. "FRU interface specification", section 4.3, states this rule for the engines. The
bench's ``one_engine_acks`` run gave the throughput below. In the runs with heartbeat bursts, both message
channels carry heartbeats of other engines in 14 cycles of every 64, and the acknowledgments due then
follow the burst.

==========================================  ================  ==========
Acknowledgment, cycles after the last beat  Heartbeat bursts  Throughput
==========================================  ================  ==========
56 for every packet                         no                100.00%
57 for every packet                         no                98.32%
42 to 56                                    yes               100.00%
44 to 58                                    yes               98.40%
==========================================  ================  ==========

Spread evenly over 32 engines, the windows allow 2,048 cycles, so the pages limit first.

7. Clocking and reset
=====================

``clk`` (640 ps) and ``clk_axi`` (1,280 ps) are divided from one source outside the block, and every rising
edge of ``clk_axi`` coincides with a rising edge of ``clk``. Both enter at the north edge. They are timed as
synchronous clocks, and every path between them is an ordinary single-cycle path of 640 ps. The core domain
does not know the phase of ``clk_axi``, so every transfer between the domains is a level or a toggle compared
against a registered copy, never a one-cycle pulse.

The ``clk`` tree covers the whole core and the 40 macros. The ``clk_axi`` tree covers the register block in
the north band and is balanced to the same insertion delay as the ``clk`` tree, because the skew between
the trees counts against the crossing paths at both setup and hold. The planned skew bound within each tree
is 30 ps (about 5% of the period). Clock gates sit beside the flops they drive. The telemetry stages have no
enable and take the ungated clock.

Both resets are active low and synchronous to their own clock. Each is registered at the north edge and
distributed through a pipeline of three flop stages, which with a fan-out of about 30 per stage reaches the
23,000 flops of the estimate. Every leaf sits at the same stage depth, so the whole domain leaves reset in
one cycle. ``rst_n`` lasts at least 8 ``clk`` cycles and ``rst_axi_n`` at least 4 ``clk_axi`` cycles, so the
other domain samples either reset as a level at least four times. After ``rst_n`` the bucket table is
initialised (256 row writes) before ``in_ready`` rises. The telemetry flops take no reset. What a reset of
one domain alone does is given in "FRU interface specification", section 2.

8. Modes and scan
=================

Mode ``shift`` holds ``scan_en`` at 1 and runs both clock ports at 200 MHz (5.0 ns). In mode ``func`` of
``fru_lp``, ``scan_en`` is not held. It is timed to the SE pin of every scan flop and the test enable of
every clock gate against its input budget of 64 ps, which bounds the insertion delay of its tree at the
switch between shift and capture, and the scan paths of the chains are timed at the functional clocks as
well. The earlier levels hold ``scan_en`` by case analysis in both modes, at 0 in mode ``func``, so they do
not time it.

Every flop is a scan flop in one of 32 chains whose lengths differ by at most one. At the estimated 23,000
flops a chain holds about 720 flops and one load takes 720 x 5.0 ns = 3.6 us. The RTL carries ``scan_en``,
``scan_in[31:0]`` and ``scan_out[31:0]`` from the start, with ``scan_out`` tied to 0 and ``scan_in`` unread.
The flops are swapped to scan flops after the floorplan and stitched by location after the first global
placement. Chains are kept within one clock tree where the balance allows, and a chain that passes from one
tree to the other does so through a lockup latch. ``scan_en`` gets its own buffer tree, because it reaches
every flop and every clock gate.

Clock gates are instantiated through ``fru_clock_gate``, a wrapper of the kit's integrated clock gate, on
every register group that has an enable. Its test enable is on ``scan_en``, so every gated clock runs during
shift. The SRAM macros are outside the chains, and no memory test logic is planned.

9. Floorplan
============

9.1 Die
-------

The die is a 4:3 rectangle at 62% starting utilization, counting cells and macros over the core. The die is
4d wide and 3d high, with d a whole number of rows (0.27 um), and the core lies one margin m = 1.08 um
(4 rows) inside it. The size follows from the equation below. ::

   (4d - 2m) (3d - 2m) x 0.62 = cell area + macro area

The cell area is estimated at about 16,000 um2 for about 85,000 cells: 23,000 scan flops of 0.3645 um2
(8,384 um2) and 62,000 other cells at about 0.12 um2 (7,440 um2). With 26,334 um2 of macros, d comes to
76.06 um, rounded to 282 rows (76.14 um). The planning estimate is a die of 304.56 x 228.42 um and a core of
302.40 x 226.26 um, at 61.9%. The first synthesis replaces the cell area, and the outline is frozen at RTL
freeze (section 12).

9.2 Retention array
-------------------

The 32 retention macros stand in 8 columns (one bank each) and 4 rows (one 64-bit slice each). Columns are
mirrored in pairs, MY on the left and R0 on the right, so the pins of two banks face one vertical channel
that holds their write buffers and first read-mux stage. The pairs abut back to back. Macros keep R0 or MY
so that their M4 pins stay on vertical edges. A pin channel is 15.12 um wide, so that every row in it is
long enough to receive tap cells, and a halo of 1.08 um surrounds the macros. This gives the sizes below. ::

   width  = 8 x 16.72 + 4 x 15.12 = 194.24 um
   height = 4 x 42.00 = 168.00 um, 170.16 um with the halo

The horizontal buses cross the array on M6 above the macros. One macro row has 42.00 / 0.064 = 656 M6
tracks, and about 230 signals cross it (64 write bits, 64 read bits, a quarter of the 300-bit live beat,
and the bank controls), a little over a third.

9.3 Regions
-----------

Bands of standard cells (226.26 - 170.16) / 2 = 28.0 um high remain south and north of the array. The
bucket table stands between the two link macros in one column of 168 um on the west side of the array, pins
facing west. The four descriptor macros and the hold-queue macro stand in one column on the east side, pins
facing east. The estimated cell area is about 3,000 um2 west and 8,500 um2 east (the rest lies in the bands
and channels), so the array and its two macro columns are shifted 18.88 um west of centre, the width of the
east column and its gap. The west region is then 35.2 um wide and the east region 73.0 um, both counting
their macro columns. At a local density of about 60% the east logic needs more than its region, so the
scoreboard's 10,900 flops also take the east ends of the two bands. The register block sits in the north
band beside its pins. The split is revised from the first synthesis's area per unit.

Spare-cell islands (gates and flops, inputs tied) stand beside the bucket table and beside the register
block for the parity change.

9.4 Pins
--------

Pins on the west and east edges are on M4 and those on the south and north edges on M5, both with a
0.048 um pitch. The table below checks each edge at one pin every fourth track (0.192 um), the closest
spacing planned.

======  ================================================  =====  =====  =========  ===========
Edge    Ports                                             Pins   Layer  Span (um)  Edge (um)
======  ================================================  =====  =====  =========  ===========
West    ``in_*``                                          395    M4     75.8       228.4
East    ``eg_*``, ``msg_ch0``, ``msg_ch1``                332    M4     63.7       228.4
South   ``tel_s_in``                                      320    M5     61.4       304.6
North   ``tel_n_out``, AXI4-Lite, ``irq``, clocks,        502    M5     96.4       304.6
        resets, scan
======  ================================================  =====  =====  =========  ===========

The telemetry pins are spread wider than that, one every 0.576 um (12 M5 tracks, 9 M7 tracks), so each bit
has a track on both layers at its own x and the 320 wires use one M5 track in twelve over the macros. Their
span of 184.3 um is centred on the array's centre line, which it nearly covers, with bit 0 at the west end
and ``tel_s_in[i]`` and ``tel_n_out[i]`` at the same x. On the north edge the scan ports stand west of the
telemetry span, and the clocks and resets just east of it, followed by the AXI4-Lite ports and ``irq``
above the register block. The other buses keep bit order within their group.

9.5 Telemetry segments
----------------------

The telemetry bus crosses the array straight. Stage one is fenced in the south band under its pins and stage
two in the north band over its pins, each at the middle of its band. Each short segment, between a pin and
its stage, has 640 - 320 - 20 = 300 ps, less the flop's setup (about 30 ps) on the input side or its
clock-to-output on the output side.

The middle segment runs from band centre to band centre, 170.2 + 28.0 = 198 um, taken as 200 um, on M5
(and M7 where a strap takes the track) above the macros, where no repeater can stand. On M5 the wire has
R = 19.3 x 200 = 3.86 kohm and C = 0.17 x 200 = 34 fF. Its own delay is 0.38 RC to 0.5 RC, 50 to 66 ps. A
scan flop (SDFHx1) cannot drive 34 fF within the 320 ps transition limit (about 400 ps at the slow corner),
so each bit gets a BUFx12f in the south band right after stage one. The segment then takes about 90 ps of
clock-to-output into the buffer, 37 ps of buffer delay, 66 ps of wire and 30 ps of setup, about 223 ps of
the 640 - 20 = 620 ps available. The far-end transition is about 125 ps.

10. Power plan
==============

The grid runs from the M1 and M2 rails through M5 and M6 straps, with extra straps over the macros to reach
their M4 supply pins, up to M7 and to M8 and M9 straps. The block's supply pins are its M9 straps, where the
chip's grid joins it. Signals use M2 to M7 only.

Static drop is analysed at the typical corner, with its 0.70 V supply, at the power that the sign-off's
power check finds for the workload. Each macro instance draws the power that its Liberty model gives at the
workload's activity, nearly all of it on the clock pin, which toggles every cycle, plus the figure that the
sign-off limits state for its macro (3.5, 2.0 and 6.0 mW). The table gives the macro load of run
``signoff-6`` in mW, summed over the instances.

===================  =====  ======  =======  ========
Macro                Count  Stated  Liberty  Analysed
===================  =====  ======  =======  ========
``fakeram_256x64``   32     112.0   139.4    251.4
``fakeram7_256x32``  7      14.0    30.4     44.4
``fakeram_256x128``  1      6.0     4.3      10.3
Total                40     132.0   174.1    306.1
===================  =====  ======  =======  ========

The cells add 46.4 mW, so the block draws 352.5 mW, 504 mA per rail. The array draws 359 mA of it, and one
bank column (4 macros, 31.4 mW) draws 44.9 mA.

The limit is 2.5% of the supply per rail, 17.5 mV at 0.70 V. The block's analysis takes ideal sources at its
M9 straps, and the chip's own drop down to those straps adds to it, so the limit is shared between the
levels. The block's share is two thirds of the limit, 1.67% of the supply (11.67 mV per rail), and the
chip's grid down to the M9 straps has the other 0.83% (5.83 mV).

The plan took the stated macro powers alone (132 mW) as the load and the slow corner's 0.63 V as the supply.
That gave 210 mA, 22.2 mA in one bank column, a share of 10.5 mV per rail and about 0.47 ohm per rail from
the M9 straps to the pins of one bank column. The analysis draws 2.4 times the plan's current, and twice
its current in one bank column. The grid was built to the plan and is not changed. Against the block's
share, VDD stays inside in both databases of release 1.0, and VSS misses by 0.16 mV in the base database
and by 0.18 mV in the parity database, over the column of bank 5. "FRU integration notes", section 3, gives
the figures and the cause.

11. Parity change
=================

After the first signed-off database, bit 7 of every bucket entry holds even parity over the entry, so the
XOR of its eight bits is 0. The change is kept as a patch of the frozen RTL (``eco/parity.patch``), which
make applies to a copy of ``rtl/`` and ``tb/`` (``make eco-src``). Ports, pin order, clocks, the 7-cycle
latency and full throughput are those of the base block. What is seen at the pins and registers is given
in "FRU interface specification", section 12. The review cases DR-22 to DR-26 of "FRU design review" are
settled below.

11.1 Parity generation
----------------------

Every write of the table carries good parity. No register writes the table. The table below gives how
bit 7 is made for each kind of write.

=======================  ==================================================================================
Write                    Bit 7
=======================  ==================================================================================
Initialisation           For each of the 16 bytes of a row, a 64-entry table indexed by the row's first
                         engine (``init_base``), worked out at elaboration. It stays off the adders that
                         make the engine field.
Scan, stale flag clear   Flipped together with the cleared flag (bit 6), so a good entry stays good and a
                         bad one stays bad.
Scan, remap              Parity of ``{1, target}``. Engine e stands at bit 2e + parity(e) of the vectors
                         that the round-robin search scans, so bit 0 of the place found is the target's
                         parity, with no stage after the search.
Scan, spare              Parity of ``{1, effective spare}``.
=======================  ==================================================================================

Parity is made in the scan's work register and not at the table's write port, because a lookup of a row
between the scan's read and write takes the row from that register through the bypass and checks it
(DR-23).

11.2 Checks
-----------

Every read of the table is checked, as the table below gives.

===================  ==================================================================================
Read                 Check
===================  ==================================================================================
Lookup               Bit 7 is registered with the selected byte, after the bypass mux, in cycle 3. The
                     XOR of the eight registered bits is taken at the start of cycle 4 in ``fru_lookup``,
                     beside the table. The data cycle carries one more bit through the same select and
                     bypass, and the latency stays at 7 cycles (DR-25).
Walk, release        Bits 7 and 6 are registered with the owner in the owner data state and checked in
                     the decide state. The owner data cycle had 44.9 ps of slack at SS in the routed base
                     database, too little for the check. A bad owner is replaced by the effective spare
                     in the decide state, which decides again on the next cycle, so the check stays off
                     the select of the owner's failed flag.
Scan                 All 16 bytes of the work register in the match state. The bad bytes are kept in a
                     mask of their own beside the mask of buckets to remap.
===================  ==================================================================================

11.3 Outcome of a mismatch
--------------------------

Every mismatch sets STATUS.PARITY_ERROR (bit 6). The table below gives the rest of the outcome.

===================  ==================================================================================
Read                 Outcome
===================  ==================================================================================
Lookup               The packet is given the effective spare at the east-side input stage. Its liveness
                     there is "some engine is live", because the effective spare is failed only when no
                     engine is. From the cycle after a failure is marked until the drain ends (failure
                     pending or drain active), the mismatch counts as a set draining flag, so rule 6 of
                     section 5 applies to the packet, and the release reads the owner of a held packet
                     again (DR-22). Otherwise it is sent live to the spare. It is dropped only when no
                     engine is live.
Walk, release        The packet goes to the effective spare, with ``eg_replay`` as for any walk or
                     release. It is dropped, and its pages freed, only when no engine is live.
Scan                 The entry is written back in the modify step as ``{parity, 1, effective spare}``.
                     The round-robin pointer does not move for it. The bad entries of a row are
                     modified first and the buckets to remap after them, each in increasing order. As
                     the pointer moves only for the second kind, the row written back is the one that a
                     single pass in byte order would give. Every scan does this for every bad entry,
                     whichever engine failed.
===================  ==================================================================================

DR-22 proposed to count a mismatch only while a scan or the drain is active. Between the marking of a
failure and the start of its scan neither is, for about four cycles (more while a walk stops), and a
mismatch there would still go live ahead of the replay. The hold is therefore tied to the registered
failure-pending state, which covers that window, or to the drain.

A packet whose lookup mismatched and whose liveness check came before the failure was marked is not judged
again at the FIFO head, since its real owner is not known there. If its real owner is the engine that
fails, it can leave ahead of that bucket's replay, as a packet sent to the spare before the failure does.
Carrying the mismatch through the FIFO for a second check at the head would cost 17 flops and is not done.

11.4 Effective spare
--------------------

``fru_spare`` holds the effective spare: SPARE_ENGINE if that engine is live, else the first live engine
after it in round-robin order, and SPARE_ENGINE itself when no engine is live (DR-24). It is computed again
in every cycle from the engines' states, so a failure or a restore shows one cycle after the engine's state
changes, and a write of SPARE_ENGINE two cycles after the register changes. The lookup's steering, the walk,
the release and the scan all use it. The compare of every engine against SPARE_ENGINE is kept in one flop
for each engine, because in series with the search it missed the period by 101.9 ps in synthesis.

A spare that has just failed may still be named for one cycle. A lookup then sees the failure pending and
holds the packet, a walk or release stops on the pending failure and reads the owner again, and the scan
starts later than that.

11.5 Cost and placement
-----------------------

The figures below come from synthesis of the new logic alone, written out as small modules of the changed
cones, with the block's settings at ``ENGINES`` = 28, before the two timing changes of section 11.2 (which
add 16 registers for the mask of bad entries). Synthesis of the whole patched block as committed gives
76,680 cells and 23,356 registers, 824 cells and 64 registers more than the base, the cell figure including
resynthesis of unchanged logic. The layout of the change, its cells added and the spare cells used are
given in "Closure of the parity ECO".

================  =====  =====  ================================================================
Unit              Cells  Flops  New logic
================  =====  =====  ================================================================
``fru_lookup``    85     1      initialisation tables, bit 7 select, owner-stage flop, check
``fru_failover``  300    2      row check, spare steering of the modify step, search parity,
                                walk and release check
``fru_egress``    12     1      steering, liveness of the spare, the held mismatch
``fru_regs``      68     10     SPARE_ENGINE, STATUS and IRQ_ENABLE bit 6, event flops
``fru_spare``     226    34     threshold flops, two searches, effective spare
Total             691    48     85 um2 of cells
================  =====  =====  ================================================================

By kind, the 643 gates are 92 XOR stages (36 XOR2 or XNOR2 and 56 full adders used as 3-input XOR), 216
AND, OR, NAND and NOR, 232 multiplexers and AND-OR gates, 101 inverters and 2 others. A spare island of
section 9.3 holds 4 flops and 20 gates, far fewer than this, so the change uses the islands where they serve
and places its other cells beside their logic (DR-26).

12. RTL freeze
==============

The RTL is frozen at commit f2557f1 (``ENGINES`` = 28), the last change of ``rtl/`` before the sign-off
run of this layout (``runs/routed-closure.rst``). Its synthesis gives 75,856 cells with 13,648 um2 of
cells after the scan swap, and with 26,334 um2 of macros the formula of section 9.1 gives d = 73.98 um
(274 rows). The outline is frozen at the figures below, and the flow keeps them (``frozen_die`` in the
settings) while it reports the formula's figure beside them.

============  ============
Figure        Value
============  ============
Die           295.920 x 221.940 um
Die area      65,676 um2
Core          293.760 x 219.780 um
Utilization   61.9% of the core (cells and macros, after the scan swap)
============  ============

A later change of the RTL needs a reason from a report, a review or a failing test, which its commit
message gives.

13. Page prefetch change
========================

The base block and the parity change hand out a page that is in use when back-to-back 1-beat packets
arrive while every free page of one parity is in use (section 4.1). Both release 1.0 databases carry this
fault. The fix is kept as a second patch (``eco/prefetch.patch``), applied after the parity patch to a copy
of ``rtl/`` and ``tb/`` (``make eco2-src``), and it is laid out as a metal-only ECO on the routed parity
database (``make eco-prefetch``, level ``fru_eco2``). Ports, pin order, clocks, resets, the 7-cycle latency
and every register are those of the parity change. What is seen at the pins is given in "FRU interface
specification", section 13. The review cases DR-27 to DR-29 of "FRU design review" are settled below.

13.1 Start rule
---------------

``in_ready`` for cycle t is computed in cycle t-1. A first beat admitted in cycle t takes its page in cycle
t+1, so the prefetch must then hold a page. In cycle t-1 the check ``fru_page_check`` counts the pages that
the prefetch can hand out in cycle t+1 and the pages taken before that beat's own:

==========  =============================================================================================
Term        Value in cycle t-1
==========  =============================================================================================
supply      pages held, plus pages loading (one or two), plus one if a search starts, that is if none is
            loading and two pages or fewer are held. ``pages_room`` leaves at least 31 free pages in the
            bitmap, so a search that starts finds one.
demand      one if a page is taken in cycle t-1, plus one if ``in_ready`` is high and the beat that it may
            admit would start a page (a first beat, or beat 4k of a packet)
==========  =============================================================================================

A packet may start in cycle t only if supply exceeds demand, in addition to the credits of section 6. The
term replaces ``pages_room`` in the start condition, so like the other shortages it stops ingress only
between packets. Later pages of a packet are taken four beats or more apart, and in any four cycles with two
pages or fewer held the prefetch gains at least one page, so they are always there. The flag that holds off
a search in the cycle after one is equal to ``low_valid`` (both are registered from the search), and the
check reads ``low_valid``. Supply is then never below one, and it reaches two pages when a page is held or
a second page is loading, and three when two are held or one is held and a second is loading. The check
therefore needs neither the search flag nor ``low_valid`` in its gates.

13.2 Throughput
---------------

While both parities have free pages, each search finds two pages. With every free page of one parity in
use, the prefetch gains one page every second cycle. A cycle model of the prefetch and ingress, with a
saturating source and no egress backpressure, gave the shares of cycles with a beat accepted below, and in
the model the check never held ingress while both parities had free pages. The bench's ``prefetch_rate``
run measures the one-parity shares of 1-beat packets and of packets of two beats and more on the RTL.

=====================================  ====================  ====================
Packets                                Both parities free    One parity used up
=====================================  ====================  ====================
1 beat (32 bytes or less)              100%                  50%
1 and 2 beats in turn                  100%                  75%
2 beats and more (33 to 2,048 bytes)   100%                  100%
=====================================  ====================  ====================

So the rated range of 64 to 2,048 bytes keeps its full throughput in every case, and only packets of one
beat lose throughput, and only while one parity is used up. A packet's latency is counted from its first
beat's handshake and stays at 7 cycles. The page start rule of section 6 (34 free pages) is unchanged.

13.3 Cost and placement
-----------------------

The check is 14 gates (5 NAND2, 4 NOR2, 2 AO22, 3 inverters) when it is synthesized alone onto
the spare cells' masters, behind a wrapper that reads the registers' inverted outputs. The spare island at
the register block holds all of them, about 50 um east of the ingress registers and 100 um east of the
page registers. The gates replace the ``pages_room`` register's output at its one functional load. No cell
is added, removed, moved or resized. The layout runs and their timing are given in "Closure of the prefetch
ECO".

14. Gated macro clocks (derivative ``fru_lp``)
==============================================

The sign-off power check of the prefetch level (run ``signoff-eco2-1``) gives 353.6 mW at the typical corner
on the workload, of which the 40 macros draw 306.1 mW. Their Liberty models give 174.1 mW of it, nearly all
on clock pins that toggle in every cycle, and the rest is the limits' stated power of each macro (section
10). A retention bank is accessed in about one cycle in nine at line rate and a descriptor macro in under
one in a hundred, so most of that clock power serves no access. The kit's macro model charges its clock
energy at every edge, enabled or not, while a compiled SRAM gates its own array clock, so the saving and
every power and drop figure here are those of that abstract model. The derivative ``fru_lp`` gates the macro
clocks. Its ports, pins, pin order, outline, macro placement, grid and spare islands are those of the
prefetch level (the RTL of both patches), and so is its function except for the changes of release 1.3
(section 14.8). It is implemented again from synthesis, and its own patch (``lp/macro_clocks.patch``, RTL
only) is applied after the other two (``make lp-src``), followed by the two patches of release 1.3.

14.1 Clocks and grain
---------------------

Each of 39 macros gets a clock gate of its own, ``fru_clock_gate`` (the kit's integrated clock gate), inside
its wrapper. The table gives the macros and the enable of each gate. The enable is the access enable that
already drives the macro's ``ce_in``, and ``ce_in`` stays connected. The gate therefore removes only clock
edges at which the macro ignores its inputs. Such an edge leaves the macro's rows as they were, and in the
kit's model it only makes the read data unknown. No logic reads the data after a cycle without an access,
which the prefetch level's bench shows with that model. With the gate the data keep the last access (a
write loads them too), so the derivative's own bench would not show such a read. The patch changes no logic
that reads macro data. Of the bench's macro models only the table's counts its clock edges, and the table is
not gated (below).

==================  =====  ==============================================  ===========================
Macros              Count  Gate enable (the access in the cycle)           Access rate on the workload
==================  =====  ==============================================  ===========================
Retention banks     32     store into bank b, or replay fetch from bank b  0.108 to 0.118
Page links          2      link write, chase read or free read             0.236
Descriptor windows  4      descriptor write or walk read                   0.004 to 0.008
Hold queue          1      hold push or release fetch                      0 (no failover in the run)
Bucket table        1      not gated                                       0.044
==================  =====  ==============================================  ===========================

The grain is one gate for each macro. The four slices of a bank share an enable, but one gate for the bank
would need a tree of its own under the gate to reach four clock pins 42 um apart. One gate beside each
macro keeps the structure that the ungated level has, one clock buffer beside each macro's clock pin (section
14.3), with the gate placed just ahead of it.

The bucket table keeps the free clock, for three reasons. Its read data start the block's tightest paths
(cycle 3 of section 2, and the release's owner read): at SS in the prefetch level the worst paths from any
macro, 14.6 to 37.8 ps, all start at the table, and a gate would move its clock later by the gate's delay.
It is read in 4.4% of cycles, so a gate would save about 4 mW, 1.2% of the block. And the bench's model of
the table counts the table's own clock edges as core cycles, to time the remap scan's reads against the
lookups (the parity runs); with a gated table clock that count would no longer be a cycle count.

14.2 Enable timing at the gate
------------------------------

The gate latches its enable while the clock is low, so the enable must settle before the rising edge at the
gate. The gate's clock pin is on the net that feeds the nearest register leaf buffer, one buffer ahead of
the registers and of the macro's clock pin, so the enable has about one leaf buffer's delay (about 20 ps at
SS) less than the macro's ``ce_in`` had. The gate's setup time (45 to 52 ps at SS) is about the macro's own
(50 ps). On the prefetch level's routed database at SS, the ``ce_in`` paths have 23.3 and 41.7 ps of slack at
the two link macros, 45.8 ps or more at the retention banks, 57.6 ps or more at the descriptor macros and
120.9 ps at the hold queue. The same enables at the gates would keep about 3 ps at link macro 0, 22 ps at link
macro 1 and 25 ps or more elsewhere.

The enables are therefore computed in the same cycle as the access, as they are now, and not a cycle early.
A registered early enable would need the access decision one cycle ahead in the page search, the scoreboard's
write and walk arbitration and the retention store, and would change those pipelines. Since the block is
implemented again from synthesis, the enable paths to the gates are repaired like any other path. If link
macro 0's enable fails to close in layout, its chase read is the term to compute early, since it depends only
on registered state.

14.3 Tree balance and hold
--------------------------

The layout flow takes each gate's clock pin, not the macro's, off the clock before the trees are built, and
afterwards hangs the gate on the net that feeds the register leaf nearest to the macro's clock pin, beside
the pin, with the SRAM clock buffer after it (the ungated level hangs that buffer there). The gate's own delay
into the buffer's input, about 22 ps at SS, therefore puts the 39 gated macros' clocks that much after the
registers' leaves, against about the same time as the leaves now. The port registers and their trees do not
change, so the port skew of the sign-off clocks check stays as it is. The clock slew at the macro pins is the
buffer's, as now.

Moving the gated macros' clock later helps their input paths at setup, and costs their read paths the same:
the worst read path from a gated macro has 83 ps at SS in the prefetch level. At hold, the macro inputs need
that much more delay, about 12 ps at FF. In the prefetch level, 61 of the 2,756 macro input pins have less
than 12 ps of hold slack at FF and 374 less than 22 ps, so the hold repair is expected to add a buffer to
between about 60 and 370 inputs. An enable at a gate meets hold easily, since the gate's hold time is negative (-5 to -58 ps at FF).

14.4 Scan and reset
-------------------

Each gate's test enable is ``scan_en``, as for every other gate (section 8). In mode ``shift`` every macro
clock runs as in the ungated level. In capture, the gates follow their functional enables, which come from
scan flops, so a capture cycle clocks exactly the macros that it accesses. The macros stay outside the
chains.

During ``rst_n`` no gated macro is accessed: the enables come from registers that reset to idle, and the
table, which is not gated, takes the 256 row writes of its initialisation. The first access after reset
opens its gate in the cycle of the access, so a store, a fetch or a lookup in the first cycle after reset
behaves as in the ungated level.

14.5 What the top sees
----------------------

Ports, pin order, pin positions and the outline are those of the prefetch level, checked by the sign-off
configuration's frozen table against its DEF. The clock-to-output of the output ports and the input
budgets follow the register trees, which the gates do not change. The power and the drop per rail fall, as
estimated below.

14.6 Power and drop estimate
----------------------------

``make lp-estimate`` counts the accesses of every macro on the bench's workload (the sign-off power
check's run) on the prefetch level's RTL, and takes each macro's clock energy per cycle (2.69 pJ for every
kind) and leakage from its Liberty. A gated macro's Liberty power is its clock energy times its access rate
plus its leakage. The stated power of each macro and the cells' 47.5 mW are taken from run
``signoff-eco2-1``. In the run's 15,042 cycles the table's 661 accesses are its 256 initialisation writes,
7 remap writes and 398 lookups, one for each of the run's 398 packets, which also made the 398 descriptor
writes. The output of ``make lp-estimate``:

================  =====  ===========  ================  ================  ======  =============
Macros            Count  Access rate  Liberty, before   Liberty, after    Stated  Macros, after
================  =====  ===========  ================  ================  ======  =============
Bucket table      1      0.044        4.3               4.3 (free)        6.0     10.3
Page links        2      0.236        8.7               2.2               4.0     6.2
Retention         32     0.108-0.118  138.6             19.3              112.0   131.3
Descriptors       4      0.004-0.008  17.3              0.6               8.0     8.6
Hold queue        1      0.000        4.3               0.1               2.0     2.1
Total             40                  173.3             26.7              132.0   158.7
================  =====  ===========  ================  ================  ======  =============

With 47.5 mW of cells and 0.04 mW for the gates' clock pins, the block draws about 206.2 mW (58.3% of
353.6 mW). The estimate leaves out the macros' data-pin switching (0.8 mW in ``signoff-eco2-1``) and any
change of the cells' power by the new synthesis and trees. The busiest bank column falls from 31.3 to 16.5
mW (52.7%). Scaled from ``signoff-eco2-1`` by the larger of the two ratios (58.3%), the static drop becomes
about 6.65 mV on VDD and 6.91 mV on VSS, inside the block's share of 11.67 mV (section 10) on both rails.
That scaling is not a bound, since cells and stated power near the worst node do not fall. With 30% of the
drop from cells, VSS would be about 7.8 mV.

The sign-off power check simulates the final netlist on the workload and counts every net, so the gates'
outputs and the macro clock pins get their own rates. A gated retention macro should then show about 0.6 mW
of Liberty power and a descriptor macro about 0.15 mW. The workload has no failover. During a replay a bank
is read as well as written, a descriptor macro is used in every cycle and the hold queue takes pushes,
which by a hand estimate gives about 230 mW and 7.7 mV during a replay: above the power goal below, which
is set on the workload, though inside the release's bound of 260 mW, and inside the block's drop share.

These figures set the goals of the level, in ``signoff/fru_lp.toml`` before its first sign-off run:
``power_mw`` at most 227 mW (the estimate with a 10% margin for the new cells, trees and the data-pin power
that the estimate leaves out, below the bound of 260 mW that release 1.2 sets for the derivative) and
``ir_drop_mv`` at most 11.67.

14.7 Implementation
-------------------

The derivative runs the base's flow from synthesis in a folder of its own, with the settings of
``flow/fru/level_lp.tcl``. Its floorplan copies every signal pin's shape from the base's floorplan, so its
pins and pin order are the prefetch level's. The 39 gates hang on the register leaves' nets beside their
macros' clock pins, each followed by the SRAM clock buffer, as planned in section 14.3. Three settings differ
from the base: the tuple gate is copied for groups of 12 registers instead of 32, setup repair before
routing may swap pins and rebuild cones, and the routed repair reads the port budgets again on the routed
extraction, prices every net exactly and aims 20 ps above zero. The runs that led to them, and what the
layout gave against this plan, are in "Closure of the gated-clock derivative".

14.8 Release 1.3
----------------

Release 1.3 changes ``fru_lp`` alone, through two more patches (``lp/throughput.patch`` and
``lp/engines.patch``). Over release 1.2 the level adds the following:

* Once every replay has left, a packet for a draining bucket is not pushed to the hold queue but waits at
  the head of the egress FIFO until the release has ended, so the release and the drain end in a bounded
  time (section 5, rules 6 and 7).
* The walk and the release read the next slot or held packet while the packet before it is sent, and the
  egress FIFO head and the retained packets have a state machine each (section 1, Egress, and section 5).
* One engine's acknowledged slots are freed at one a cycle. Section 6.2 gives this and the acknowledgment
  time that it allows when all traffic goes to one engine.
* ``ENGINES`` is 32 (introduction).
* ``scan_en`` is timed in mode ``func`` (section 8).
* The layout fences the egress output buffer's 630 registers in a strip 12 um deep, 4 um in from the east
  edge over the span of the ``eg_*`` pins, so that the paths from ``eg_ready`` to the read pointers and from
  them to the pins stay short, and a BUFx16f in place of the BUFx12f drives each telemetry crossing
  ("Closure of the gated-clock derivative", section 5.3).
* Of the SRAM clock gates that hang on the register tree (section 14.3), a feeding net takes two at most,
  and each buffer that drives such a net is sized up until its slew at SS is 50 ps or less, so that the
  registers of the same leaves stay within the port skew limit ("Closure of the gated-clock derivative",
  section 5.6).

The earlier levels keep the hold rule of release 1.2, in which packets for draining buckets join the hold
queue until the drain ends. They start the next replayed or released packet only after the one before it
has been sent, free one slot of an engine every second cycle, are built at ``ENGINES`` = 28 and do not time
``scan_en``.
