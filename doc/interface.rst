.. ==============================================================
.. interface.rst
.. FRU ports, registers and behaviour at the pins
.. ==============================================================

=====================================
FRU interface specification
=====================================

The engine-failover replay and flow re-homing unit (FRU) receives packets from a port's parser on a 256-bit
stream, hashes each packet's 5-tuple to one of 4,096 buckets and sends the packet to the inspection engine that
owns the bucket. It keeps a copy of every packet until the engine acknowledges it. When an engine misses three
heartbeat intervals, its buckets move to live engines, its unacknowledged packets are sent again to the new
owners, and new packets for those buckets are held back until the replay has left. This document states what
is seen at the ports and registers of the top module ``fru``, fully enough to verify the block from them.

The block has one sizing parameter, ``ENGINES`` (legal 8 to 40), the number of engines tracked. The
tape-out level is built at 32 and the earlier levels at 28. Engine IDs are 6 bits wide at every size. Valid
IDs are 0 to ``ENGINES`` - 1, and software reads the value from PARAMS.

Sections 1 to 11 describe the block of the tape-out level, ``fru_lp`` ("FRU specification and plan",
section 14), in release 1.3. It has the parity change of section 12 and the page prefetch change of section
13. Section 14 gives where the earlier levels differ.

1. Ports
========

Every port is listed in the table below. Edges are those of the die. The clock column names the clock whose
rising edge samples an input or launches an output.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 9 7 54

   * - Name
     - Dir
     - Bits
     - Clock
     - Edge
     - Meaning
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - west
     - Ingress beat valid
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - west
     - Ingress beat accepted when high together with ``in_valid`` (registered output)
   * - ``in_data``
     - in
     - 256
     - ``clk``
     - west
     - Ingress beat, byte i in bits 8i+7 to 8i
   * - ``in_keep``
     - in
     - 32
     - ``clk``
     - west
     - Byte i of the beat is part of the packet
   * - ``in_last``
     - in
     - 1
     - ``clk``
     - west
     - Last beat of the packet
   * - ``in_tuple``
     - in
     - 104
     - ``clk``
     - west
     - Flow 5-tuple, read on the first beat of a packet only
   * - ``eg_valid``
     - out
     - 1
     - ``clk``
     - east
     - Egress beat valid
   * - ``eg_ready``
     - in
     - 1
     - ``clk``
     - east
     - Egress beat taken when high together with ``eg_valid``
   * - ``eg_data``
     - out
     - 256
     - ``clk``
     - east
     - Egress beat
   * - ``eg_keep``
     - out
     - 32
     - ``clk``
     - east
     - Egress byte enables
   * - ``eg_last``
     - out
     - 1
     - ``clk``
     - east
     - Last beat of the packet
   * - ``eg_engine``
     - out
     - 6
     - ``clk``
     - east
     - Engine that owns the packet, the same on every beat
   * - ``eg_seq``
     - out
     - 6
     - ``clk``
     - east
     - Sequence number of the packet in its engine's window, the same on every beat
   * - ``eg_replay``
     - out
     - 1
     - ``clk``
     - east
     - The packet is a replay of a packet sent earlier to a failed engine
   * - ``msg_ch0``
     - in
     - 14
     - ``clk``
     - east
     - Message channel 0 (acknowledgment or heartbeat)
   * - ``msg_ch1``
     - in
     - 14
     - ``clk``
     - east
     - Message channel 1, equal in rank to channel 0
   * - ``tel_s_in``
     - in
     - 320
     - ``clk``
     - south
     - Telemetry bus input
   * - ``tel_n_out``
     - out
     - 320
     - ``clk``
     - north
     - Telemetry bus output, ``tel_s_in`` delayed by exactly two ``clk`` cycles
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``, ``axi_awprot[2:0]``
     - both
     - 17
     - ``clk_axi``
     - north
     - AXI4-Lite write address channel (``axi_awprot`` is not used)
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - both
     - 38
     - ``clk_axi``
     - north
     - AXI4-Lite write data channel
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - both
     - 4
     - ``clk_axi``
     - north
     - AXI4-Lite write response channel (OKAY 0, SLVERR 2)
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``, ``axi_arprot[2:0]``
     - both
     - 17
     - ``clk_axi``
     - north
     - AXI4-Lite read address channel (``axi_arprot`` is not used)
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - both
     - 36
     - ``clk_axi``
     - north
     - AXI4-Lite read data channel
   * - ``irq``
     - out
     - 1
     - ``clk_axi``
     - north
     - Interrupt, active high, level
   * - ``clk``
     - in
     - 1
     -
     - north
     - Core clock, 1.5625 GHz (640 ps)
   * - ``clk_axi``
     - in
     - 1
     -
     - north
     - Register clock, 781.25 MHz, rising with every other ``clk`` rising edge
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - north
     - Core reset, active low, synchronous
   * - ``rst_axi_n``
     - in
     - 1
     - ``clk_axi``
     - north
     - Register interface reset, active low, synchronous
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - north
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 32
     - ``clk``
     - north
     - Scan chain inputs, ignored in functional mode
   * - ``scan_out``
     - out
     - 32
     - ``clk``
     - north
     - Scan chain outputs, not defined in functional mode

2. Clocks and resets
====================

The two clocks are divided from one source outside the block. Every rising edge of ``clk_axi`` coincides with a
rising edge of ``clk``. The core domain does not know which ``clk`` edges these are, so every transfer between
the domains is held as a level or a toggle for long enough to be seen from either phase.

The reset lengths below are the minimum that clears every pipeline and handshake. Shorter pulses are not
allowed.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Clears all core state: packets in flight are lost, all 512 pages are free, windows are empty, every
       engine is live with miss count 0, the sequence numbers of every engine restart at 0, the core counters,
       STATUS and a pending restore are cleared, and the failover queue is emptied. The bucket table is then
       initialised in hardware (section 5). The first beat taken after the reset starts a packet, and its
       ``in_tuple`` is read, also when the source was in the middle of a packet. Configuration registers
       (CONTROL, HB_INTERVAL, IRQ_ENABLE) keep their values. ``tel_n_out`` keeps its two-cycle relation to
       ``tel_s_in`` on every cycle.
   * - ``rst_axi_n``
     - 4 ``clk_axi`` cycles
     - Returns the AXI4-Lite interface and the configuration registers to their reset values, so heartbeat
       monitoring is disabled and ``irq`` falls. Core state (packets, windows, bucket table, STATUS, counters,
       a pending restore) is kept, and no request reaches the core because of this reset.

Each reset is registered at the north edge and distributed through a pipeline, so the logic behind the ports
enters and leaves reset up to 5 cycles of the reset's own clock after the port changes. A transfer taken in
those first cycles after assertion is lost with the rest of the state. The rules below apply from then on.
Every output of the block (``in_ready``, ``eg_*``, the AXI4-Lite outputs, ``irq`` and ``tel_n_out``) is driven
from a register.

No port accepts a transfer while the logic behind it is in reset:

* ``in_ready`` is 0 while the core is in reset and until the bucket table initialisation has ended (at least
  256 ``clk`` cycles after deassertion), and ``eg_valid`` is 0 while the core is in reset.
* Messages are ignored during ``rst_n``. Messages in the first 7 ``clk`` cycles after deassertion may or
  may not be taken, and messages from the 8th cycle after deassertion on are taken.
* ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are 0 during
  ``rst_axi_n``.
* While the core is in reset or initialising its bucket table, an access to a core-domain register completes
  with SLVERR, a write has no effect and a read returns 0. Accesses to AXI-domain registers complete as usual.

An access started in the first cycle after either reset ends is accepted. Its ready may rise a few cycles later,
and the master holds its valid until then, as AXI4-Lite and the stream rules require. A transfer that is in
progress when a reset of the other domain starts completes, with SLVERR where it reaches core state that is in
reset.

3. Ingress
==========

3.1 Stream rules
----------------

``in_*`` follows the AXI4-Stream rules. A beat is transferred at a rising edge of ``clk`` when ``in_valid`` and
``in_ready`` are both high. While ``in_valid`` is high and ``in_ready`` is low, the source holds the beat. The
source may leave gaps between beats and between packets.

``in_ready`` is registered and computed from credits. It falls for one of these reasons only:

* the egress FIFO has no room for the beats already on their way to it (this may stop a packet in its middle);
* between packets, FREE_PAGES is below 34 (16 pages for the next packet, 16 for the packet in progress and 2
  for the starts that the registered ``in_ready`` still admits), or fewer than 32 hold-queue entries are free;
* between packets, a restore request is waiting for the packets already taken (section 6.4);
* between packets, the page prefetch cannot hand out the next packet's first page in time (section 13
  only; this happens only while every free page of one parity is in use);
* the core is in reset or initialising.

A shortage of pages or hold-queue room, or an empty prefetch, never stops a packet that has started, so a
packet that has started always finishes and a replay that would free pages is never blocked by it.

3.2 Packet rules
----------------

A beat is 32 bytes. Every beat but the last must have all 32 keep bits set. The last beat's keep must be
contiguous from bit 0 (1 to 32 bytes). The packet length in bytes is 32 x (beats - 1) plus the number of keep
bits of the last beat. Packets of 64 to 2,048 bytes (2 to 64 beats) are the rated range. Shorter packets,
1-beat packets included, are forwarded as they are.

A packet longer than 64 beats is cut at its 64th beat. That beat leaves with ``eg_last`` set and its keep as
received (all ones), and the packet's length is taken as 2,048 bytes. The beats after it, up to and including
the beat with ``in_last``, are accepted and dropped. STATUS.OVERSIZE is set and OVERSIZE_COUNT increments once
for the packet. A packet whose ``in_last`` does not come by its 64th beat is treated the same way.

The 5-tuple is read from ``in_tuple`` on the first beat only.

3.3 Hash
--------

The bucket of a packet is the CRC-12 of its 104-bit tuple with the polynomial x^12 + x^11 + x^3 + x^2 + x + 1
(0x80F). The register starts at 0, bits are fed most significant first (bit 103 first), and there is no
reflection and no final XOR. For each tuple bit t, from bit 103 down to bit 0, the register is updated as
follows::

   feedback = crc[11] ^ t
   crc      = {crc[10:0], 1'b0} ^ (feedback ? 12'h80F : 12'h000)

The check values below can be used to verify an implementation of the hash.

=================================  ======
Tuple                              Bucket
=================================  ======
104'h1                             0x80F
104'h1000                          0x841
104'h0123456789ABCDEF0123456789    0x18D
=================================  ======

4. Egress and messages
======================

4.1 Egress stream
-----------------

``eg_*`` follows the AXI4-Stream rules. While ``eg_valid`` is high and ``eg_ready`` is low, every egress output
holds its value. Every beat of a packet carries the same ``eg_engine``, ``eg_seq`` and ``eg_replay``. The
beats of a packet may have idle cycles between them, and the beats of two packets are never interleaved.
Such idle cycles occur, for example, inside a live packet whose source left gaps, and inside a replayed or
released packet when a retention read retries (section 9).

The data and keep of every beat are those received, except that a cut packet ends at its 64th beat and a
replayed packet has its keep regenerated from its length (which gives the same keep for every packet that
follows the packet rules). Bytes whose keep bit is 0 carry undefined data.

Sequence numbers are allocated per engine, in the order in which the engine's packets are granted, from 0 after
``rst_n`` or after the engine is restored, and wrap modulo 64. Every packet sent to an engine (live, released
or replayed) takes the next number, so each engine sees consecutive sequence numbers on ``eg_*``.

``eg_replay`` is 1 for a packet sent again after its engine failed and 0 for every other packet, including a
packet released from the hold queue.

4.2 Message format
------------------

Both channels are sampled on every ``clk`` cycle, with no handshake. The fields of a message are given in the
table below.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - [13]
     - valid
     - The channel carries a message this cycle
   * - [12]
     - kind
     - 0 acknowledgment, 1 heartbeat
   * - [11:6]
     - engine
     - Sending engine
   * - [5:0]
     - sequence
     - Sequence number acknowledged (acknowledgments only)

A message that names an engine ID of ``ENGINES`` or more is dropped, BAD_MESSAGE_COUNT increments and
STATUS.BAD_MESSAGE is set. A heartbeat from a failed engine is ignored and not counted.

4.3 Windows and acknowledgments
-------------------------------

Each engine has a window of 32 slots with a tail (next sequence number to allocate), a head (oldest
unacknowledged sequence number) and a free pointer (oldest slot whose pages are still held), all modulo 64.
Slot s holds the packet with sequence number s modulo 32. A packet is granted to an engine only if
tail - free < 32 (modulo 64). A granted packet keeps its pages until its acknowledgment has been taken and
the head has passed it.

An acknowledgment for sequence number s of engine e is taken if (s - head) mod 64 < (tail - head) mod 64,
judged against the window as it stood at the start of the cycle in which the acknowledgment is processed. It
sets the slot's bit, and the head advances over contiguous acknowledged slots at a rate that never costs
throughput. An acknowledgment sent in any cycle after the packet's first beat has been presented on ``eg_*`` is
taken. An acknowledgment that is outside the window, or that comes from a failed engine, is dropped,
ACK_DROP_COUNT increments and STATUS.ACK_DROPPED is set. An acknowledgment for a slot already acknowledged but
not yet passed by the head has no further effect and is not counted.

Engines are expected to acknowledge every packet. Full throughput (section 10) holds while every packet is
acknowledged within 900 ``clk`` cycles of its first beat at ``in_*``, and no engine holds 32 unacknowledged
packets when its next packet reaches the egress grant. When all traffic goes to one engine in 64-byte
packets at line rate, the window sets a tighter limit. Full throughput then holds while every
acknowledgment is sampled by the block no later than 56 ``clk`` cycles after the cycle in which its
packet's last beat is taken on ``eg_*`` (``eg_valid``, ``eg_ready`` and ``eg_last`` high). At 57 cycles
the throughput is 98.3%, and at 60 cycles about 94%.

5. Bucket table and engines
===========================

The bucket table holds, for each of the 4,096 buckets, its owner engine and a draining flag. After ``rst_n``
the hardware writes bucket b to engine b mod ``ENGINES`` with the draining flag clear. A lookup happens once per
packet, on its first beat.

Every engine is live or failed. While CONTROL.HB_ENABLE is 1, one global timer counts intervals of HB_INTERVAL
``clk`` cycles (values below 16 act as 16). At each interval end, every live engine that sent no heartbeat
during the interval has its miss count raised, and one that did has it cleared. A heartbeat in the same cycle as
the interval end counts for the interval that ends. At a miss count of 3 the engine is marked failed, its bit in
FAILED_LO or FAILED_HI is set, STATUS.ENGINE_FAILED is set, and the failure is queued for the remap scan. Engines
that reach 3 misses at the same interval end are marked in the same cycle. While HB_ENABLE is 0 the timer and
every miss count are held at 0. A change of HB_INTERVAL applies from the next interval. A failed engine stays
failed until it is restored (section 6.4) or ``rst_n`` is asserted.

6. Failover
===========

6.1 Remap scan and round-robin rule
-----------------------------------

Failures are handled one scan at a time, in the order in which they were marked (increasing engine ID for
engines marked in one cycle). At the start of the scan for failed engine f, a round-robin pointer is set to
(f + 1) mod ``ENGINES``, and the live set L is taken as the engines live at that moment. The buckets owned by f
are visited in increasing bucket order. Each is given the first engine of L at or after the pointer, taken
cyclically, and the pointer moves to that engine + 1. A remapped bucket gets its draining flag set. If L is
empty, the buckets keep their owner.

The mapping after a scan therefore depends only on the order of the failures, the engines live at each scan's
start and the earlier mapping. A scan starts within a few cycles of its engine's marking, or a few cycles
after the scan before it ends. A scan queued behind another takes its live set when it starts, so an engine
marked failed meanwhile gets none of its buckets.

6.2 Replay, hold queue and release
----------------------------------

From the cycle after an engine is marked failed, a packet whose bucket it owns is not sent live. A packet of
such a bucket that reaches the egress grant point with a failed owner, or that waits there for a failed owner's
full window, is pushed to the hold queue (256 entries) in arrival order. A packet whose bucket has its draining
flag set while the drain is active is also pushed if it reaches the grant point while a replay is pending.

When the scan has ended and every packet that entered the block before the engine was marked failed has been
granted to its last beat (or held or dropped), the replay walk of the failed engine starts. It visits the
window from head to tail in slot order. A slot whose packet was acknowledged has its pages freed and sends
nothing. Every other slot's packet is sent to the bucket's current owner with ``eg_replay`` set and the new
owner's next sequence number, keeping its pages. When the walk ends, the failed engine's window is empty.

Once every replay has left, the hold queue is released in order. Each released packet reads its bucket's owner
again and leaves with ``eg_replay`` clear. From then on a packet for a draining bucket is not pushed. It waits
at the head of the egress FIFO until the hold queue is empty and the last released packet has been granted, and
then leaves live to its owner with ``eg_replay`` clear. While it waits, the packets behind it wait too, and
``in_ready`` falls when the FIFO has no more room. A packet whose owner has failed is still held. Since no
packet for a draining bucket joins the queue after the replays, the release ends in a bounded time (section
10).

The drain ends when no replay is pending, the hold queue is empty, the last released packet has been granted
and every packet whose owner was failed at its lookup has been held or dropped. Draining flags are then
ignored until the next scan, and a packet still in the block that was looked up during the drain is then
handled as if its bucket had not been draining, so a later failure holds it no more than the packets of its
bucket behind it.

At the egress grant, replays go first, then released packets, then live packets. The order between packets for
different buckets is otherwise free.

6.3 Ordering rule
-----------------

For every bucket that a failure moves, no packet of that bucket that was not sent to the failed engine leaves
before the bucket's last replayed packet. Replayed packets of one bucket leave in the order in which they were
first received, and so do the non-replayed packets of one bucket.

When another engine fails while a walk or release runs (for example a replay target), every running walk and
release stops at its next packet boundary. The new failure's scan and walk run, then the stopped walks resume,
newest failure first, reading every owner again. The ordering rule above holds across such overlapping failures.
Which engine a bucket finally goes to follows section 6.1 for each scan in turn.

6.4 Restore
-----------

Writing an engine ID to RESTORE records a restore request. A request for a failed engine stays pending while any
scan, walk, release or drain is active, so an engine is never given back its own buckets or its own window
during its failover. Once none is active, the request completes as soon as every packet taken has had its lookup
and every one whose owner was failed at its lookup has been held or dropped at the egress grant point. Until
then ``in_ready`` falls between packets, so no new packet starts, while the packet in progress and the packets
already taken go on. When the request completes, the engine's window is cleared (pointers 0, bitmap 0), its miss
count is cleared, it is marked live, its sequence numbers restart at 0, STATUS.RESTORE_DONE is set, and
``in_ready`` may rise again. Packets taken before the restore completes are handled with the engine failed, and
packets taken after it see the engine live, so no packet overtakes an earlier one of its bucket across a
restore. With the source sending, no window full and ``eg_ready`` high, the wait lasts no longer than the rest
of the packet in progress and the beats already in the block take to reach the grant point. A request for a
failed engine written during the release completes when the drain ends, which is bounded (section 6.2).

Completing a restore also queues a remap scan for every engine that is still failed, in increasing engine
order, so that buckets left with a failed owner while no engine was live (section 7) move to live engines.
Restoring an engine gives no buckets back to it, but later scans may assign buckets to it.

A restore of a live engine completes at once, during a failover too, with no effect other than
STATUS.RESTORE_DONE. A write to RESTORE with ``axi_wstrb[0]`` high while a request is pending, or naming an ID
of ``ENGINES`` or more, completes with SLVERR and has no effect (a write with ``axi_wstrb[0]`` low: section
8.1). The engine that is restored must send heartbeats from the time RESTORE is written, or it fails again
after three intervals.

7. Limits and error cases
=========================

The block keeps running in each of the cases below, and none of them loses a page.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Case
     - Behaviour
   * - No live engine
     - A packet whose owner, looked up or read again by a walk or a release, is failed while no engine is live
       is dropped and its pages are freed. NOLIVE_DROP_COUNT increments and STATUS.NO_LIVE_DROP is set.
   * - Oversize packet
     - Cut at its 64th beat as section 3.2 states.
   * - Missing ``in_last``
     - Cut at its 64th beat, the rest dropped up to the next ``in_last``.
   * - Full window
     - A live packet waits at the head of the egress FIFO (this counts as contention). If its owner fails
       meanwhile, it is held.
   * - Full hold queue
     - The packet at the egress FIFO head that must be held waits there, and ``in_ready`` falls when the FIFO
       has no more room.
   * - No free page
     - New packets do not start (section 3.1). Packets already started finish.
   * - Bad engine ID
     - The message is dropped and counted (section 4.2).
   * - Stale acknowledgment or one from a failed engine
     - Dropped and counted (section 4.3).
   * - Restore during failover
     - A request for a failed engine stays pending (section 6.4).

8. Registers
============

8.1 Access rules
----------------

The registers are reached through AXI4-Lite with a 12-bit byte address and 32-bit data, at word addresses.
AW and W may come in either order. One write and one read can be in progress at a time. An address (and, for a
write, its data) offered while another access of its kind is in progress is taken once that access's response
is offered, and the new access starts after that response's handshake. The latency of such a read (section
8.4) counts from that handshake.

``axi_wstrb`` is honoured on every writable register. A write to STATUS or RESTORE with ``axi_wstrb[0]`` low
clears no bit, makes no request and completes with OKAY. A write to a RO register or an unmapped address
completes with SLVERR and has no effect, and a read of an unmapped address completes with SLVERR and returns 0.
Reserved bits read 0 and ignore writes. Core-domain registers return SLVERR while the core is in reset or
initialising (section 2).

8.2 Register map
----------------

The registers are listed in the table below. Counters are 32 bits and wrap, and are cleared by ``rst_n`` only.
PACKET_COUNT and WINDOW exist for e = 0 to ``ENGINES`` - 1. The addresses of higher engine numbers are
unmapped.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 8 12 44

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - axi
     - 0x4652_5501
     - Block identifier
   * - 0x004
     - PARAMS
     - RO
     - axi
     - see content
     - [7:0] ``ENGINES``, [11:8] descriptor macros (``ENGINES``/8 rounded up), [23:16] egress FIFO depth in beats
   * - 0x008
     - CONTROL
     - RW
     - axi
     - 0
     - [0] HB_ENABLE
   * - 0x00C
     - HB_INTERVAL
     - RW
     - axi
     - 1024
     - [23:0] heartbeat interval in ``clk`` cycles
   * - 0x010
     - STATUS
     - RW1C
     - core
     - 0
     - [0] ENGINE_FAILED, [1] OVERSIZE, [2] NO_LIVE_DROP, [3] BAD_MESSAGE, [4] ACK_DROPPED, [5] RESTORE_DONE,
       [6] reads 0 in the base block and is PARITY_ERROR with the parity change (section 12.2)
   * - 0x014
     - IRQ_ENABLE
     - RW
     - axi
     - 0
     - Enable of each STATUS bit, same positions
   * - 0x018
     - FAILED_LO
     - RO
     - core
     - 0
     - Bit e set while engine e (0 to 31) is failed
   * - 0x01C
     - FAILED_HI
     - RO
     - core
     - 0
     - Bit e - 32 set while engine e (32 to 39) is failed, in [7:0]
   * - 0x020
     - RESTORE
     - RW
     - core
     - 0
     - Write: [5:0] engine to restore. Read: [31] request pending, [5:0] engine of the last request
   * - 0x024
     - FAILOVER
     - RO
     - core
     - 0
     - [0] scan active (0 for a few cycles between two queued scans), [1] walk active, [2] drain active,
       from the end of a scan until the drain ends (section 6.2), [3] release active (0 for a cycle between
       released packets), [24:16] hold-queue entries, the packets pushed and not yet granted or dropped by
       the release
   * - 0x028
     - FREE_PAGES
     - RO
     - core
     - 512
     - [9:0] free pages
   * - 0x030
     - OVERSIZE_COUNT
     - RO
     - core
     - 0
     - Packets cut at their 64th beat
   * - 0x034
     - NOLIVE_DROP_COUNT
     - RO
     - core
     - 0
     - Packets dropped because no engine was live
   * - 0x038
     - BAD_MESSAGE_COUNT
     - RO
     - core
     - 0
     - Messages with an engine ID of ``ENGINES`` or more
   * - 0x03C
     - ACK_DROP_COUNT
     - RO
     - core
     - 0
     - Acknowledgments dropped
   * - 0x040
     - REPLAY_COUNT
     - RO
     - core
     - 0
     - Packets sent with ``eg_replay``
   * - 0x044
     - HOLD_COUNT
     - RO
     - core
     - 0
     - Packets pushed to the hold queue
   * - 0x100 + 4e
     - PACKET_COUNT[e]
     - RO
     - core
     - 0
     - Packets granted to engine e (live, released and replayed)
   * - 0x200 + 4e
     - WINDOW[e]
     - RO
     - core
     - 0
     - [5:0] tail, [13:8] head, [21:16] free pointer, [24] failed, [26:25] miss count

Pages come free at one a cycle or faster once their packet's acknowledgment has been taken. FREE_PAGES is 512
from 200 ``clk`` cycles plus one cycle for each page still held after the block became idle (no packet inside,
and the acknowledgment of every packet sent taken) on, and it never
exceeds 512 minus the pages of the packets that the block must still hold (a packet holds ceil(beats / 4)
pages, 16 for a cut packet, from its acceptance until its acknowledgment is taken or it is dropped).

8.3 Interrupt
-------------

``irq`` is the OR of STATUS and IRQ_ENABLE, bit by bit, registered on ``clk_axi``. It follows a change of
either within 8 ``clk_axi`` cycles, and is 0 while STATUS is clear or IRQ_ENABLE is 0. A STATUS bit is set by
its event and cleared by writing 1 to it. An event in the same cycle as the clear leaves the bit set.

8.4 Read latency
----------------

The latency of a read is counted in ``clk_axi`` cycles from the address handshake (for a read taken while
another is in progress, from the point that section 8.1 gives) to the data handshake, with ``axi_rready``
held high. A master that holds ``axi_rready`` low delays only the data handshake, as the data and response
wait for it. The table below gives the latency and response of each kind of read.

====================================================================  =======  ==============================
Read                                                                  Latency  Response
====================================================================  =======  ==============================
AXI-domain register                                                   2        OKAY and the register's value
Core-domain register                                                  4        OKAY and the register's value
Unmapped address                                                      4        SLVERR and 0
Core-domain or unmapped, while the core is in reset or initialising   2        SLVERR and 0
====================================================================  =======  ==============================

``rst_n`` does not change the latency of an AXI-domain read. For a core-domain register or an unmapped
address, the table below gives the latency by the ``clk`` edge at which the address is taken. F is the first
``clk`` edge at which ``rst_n`` is sampled low, and R the first at which it is sampled high again. An address
taken at R + 258 or later is answered by the core, because the bucket table initialisation has ended.

=====================  =======  ====================================================================
Address taken          Latency  Response
=====================  =======  ====================================================================
F - 3 or earlier       4        as in the first table
F - 2 or F - 1         4        SLVERR and 0
F or F + 1             3        SLVERR and 0
F + 2 to R + 257       2        SLVERR and 0
R + 258 or later       4        as in the first table
=====================  =======  ====================================================================

9. Concurrent requests
======================

The outcome of every case in which two requests meet on one address or resource is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Two acknowledgments for one engine in one cycle
     - Both take effect. Two for the same slot acknowledge it once, and neither is counted as dropped.
   * - An acknowledgment and an allocation on one slot in one cycle
     - The acknowledgment is judged against the window at the start of the cycle, so it is outside, dropped
       and counted. At the ports this means an acknowledgment sent before its packet's first beat is presented
       on ``eg_*`` may be dropped; one sent afterwards is taken.
   * - A lookup and the remap scan on one row
     - A lookup of a row between the scan's read and its write takes the row as the scan will write it, with
       its draining flag honoured. At the ports the packet behaves as if its lookup came after the scan's
       write of that row, or before the engine was marked failed.
   * - A write and a read on one retention bank
     - The write wins and the read retries in the next cycle. Live traffic keeps one beat a cycle, and the
       replay takes the cycles left over.
   * - A register read and a counter update
     - The read returns a value the counter held at one ``clk`` edge between the read's address handshake and
       its data. An update in that window may or may not be included. A counter includes every event seen at
       the ports at least 8 ``clk`` cycles before the address handshake.
   * - A register write and a read at one address
     - A read whose address handshake is in the same ``clk_axi`` cycle as the write's last address or data
       handshake, or earlier, returns the old value. A read whose address handshake comes after the write's
       response returns the new value. Between these the order is free.
   * - A STATUS event and a write of 1 to the same bit
     - The bit stays set.
   * - A heartbeat in the cycle an interval ends
     - It counts for the interval that ends.
   * - An acknowledgment in the cycle its engine is marked failed
     - The order is free: it is taken or dropped and counted.
   * - Two engines reaching 3 misses at one interval end
     - Both are marked in the same cycle. Their scans run in increasing engine order, each with the engines
       live when it starts. The order can change the mapping only if another engine is marked failed between
       their starts.
   * - Replay, release and a live packet at the egress grant
     - Replay first, then release, then live. A live packet and a replayed or released packet are not
       interleaved on ``eg_*``.
   * - A packet for a draining bucket and the last replay
     - A packet that reaches the egress grant point while a replay is pending is pushed to the hold queue
       and released later. One that reaches it after every replay has left is not pushed and waits for the
       release (next case). Either way the packets of its bucket leave in order.
   * - A packet for a draining bucket and the release
     - The packet waits at the head of the egress FIFO, with the packets behind it, until the release has
       ended (section 6.2). It then leaves live with ``eg_replay`` clear.
   * - A packet whose owner has failed and the release
     - The packet is pushed to the tail of the hold queue, or dropped when no engine is live. A pushed
       packet is released after the packets held before it.
   * - A new failure while a packet for a draining bucket waits for the release
     - A replay is pending again, so the packet is pushed to the tail of the hold queue and released after
       the new failure's replays.
   * - A restore request and an active failover
     - A request for a failed engine waits (section 6.4).
   * - A restore request and packets of a failed owner in flight
     - New packets wait at ``in_ready`` until the packets already taken that saw a failed owner have been held
       or dropped, and the restore then completes (section 6.4).

10. Performance
===============

The figures below are the block's stated performance at 1.5625 GHz.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Throughput
     - One beat a cycle in and out, sustained, 256 bits at 1.5625 GHz (400 Gb/s), for packets of 64 to 2,048
       bytes, with the acknowledgment time of section 4.3 and no egress backpressure. With the page prefetch
       change, back-to-back 1-beat packets get one beat every second cycle while every free page of one
       parity is in use (section 13)
   * - Latency of a live, uncontended packet
     - 7 cycles planned, 8 at most, from the cycle of its first beat's handshake at ``in_*`` to the cycle its
       first beat is presented on ``eg_*`` with ``eg_ready`` high
   * - Retention buffer
     - 512 pages of 128 bytes (64 KB), covering 956 cycles of 64-byte packets at line rate
   * - Hold queue
     - 256 packets
   * - Release of the hold queue
     - About 20 cycles a packet of 512 bytes, so about 5,000 cycles for a full queue of 256 such packets (an
       estimate). Once the release has ended, the port returns to one beat a cycle, whatever share of the
       traffic the re-homed bucket has
   * - Window
     - 32 packets per engine
   * - Telemetry
     - ``tel_n_out[i]`` equals ``tel_s_in[i]`` of exactly two ``clk`` cycles earlier, on every cycle, resets
       included

11. Test plan
=============

The top-level testbench ``fru_tb`` runs the block at its default parameters, with ``clk`` at 640 ps and
``clk_axi`` at twice that period, in the tests listed below. One run may chain several tests, with both
resets between them (``+test=errors,registers``). Each run has a watchdog and ends with
``BENCH PASS`` or ``BENCH FAIL``. In every run the scoreboard checks each packet's owner, sequence number,
data, keep and ``eg_replay`` against the packet-level reference model, the ordering rule of section 6.3, the
stream rules, and the telemetry relation on every cycle. Where timing leaves an owner or an order free, the
scoreboard checks the rule rather than one value. The bench reads ``ENGINES`` from PARAMS and chooses its
engines from it, so the same runs serve every legal size.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Covers
   * - ``workload``
     - Sustained mixed 64 to 2,048-byte packets, sink always ready, prompt acknowledgments, heartbeats on. Prints
       the throughput and the largest live latency (DR-10)
   * - ``linerate``
     - Back-to-back 64-byte packets to engines 0 to 7 (DR-01) and back-to-back 129-byte packets (DR-11), each
       at 100% throughput, then every slot of every engine used twice and acknowledged once on each channel
   * - ``windows``
     - Full windows with paired acknowledgments on both channels, free-page count back to 512 and no page freed
       twice (DR-02), unique and consecutive sequence numbers (DR-04), two acknowledgments of one slot in one
       cycle, an acknowledgment swept across its packet's grant
   * - ``failover``
     - Replay and the ordering rule, the failing engine's window full before it is marked failed (DR-03),
       partial acknowledgments before failure, lookups during the remap scan of the same rows (DR-05)
   * - ``overlap``
     - A replay target failing in the middle of a walk (DR-06), two engines failing at one interval end
   * - ``restore``
     - Restore during failover, a second restore write while pending, a packet still arriving when its engine
       fails under egress backpressure
   * - ``shortage``
     - A page shortage caused by one engine's unacknowledged packets, the tail of an oversize packet taken
       while pages are short, and a full hold queue, without deadlock
   * - ``errors``
     - Oversize and missing ``in_last`` (DR-07), bad engine ID, stale acknowledgment, acknowledgment from a
       failed engine
   * - ``nolive``
     - No live engine, drops counted, pages freed, traffic resuming after a restore
   * - ``reset_core``
     - ``rst_n`` alone in mid-traffic at its minimum length, accesses in the first cycle after it, telemetry
       on every cycle through it (DR-09)
   * - ``reset_axi``
     - ``rst_axi_n`` alone in mid-traffic, both resets together, resets from a random start state and in each
       cycle of transfers between the clocks, accesses in the first cycle after each
   * - ``registers``
     - Register map, reset values, access rules, write and read at one address, a second access offered
       while the first is in progress, responses stalled by the master, counter reads, the interrupt against
       each STATUS bit, miss counts in WINDOW, a heartbeat interval below 16
   * - ``stale_flag``, ``drain_end``, ``scan_starve``
     - Chained after ``failover``: a draining flag left from an earlier drain around the scan's read,
       lookups at the end of a drain, and back-to-back 1-beat packets through a remap scan and its walk.
       In ``drain_end`` the packets looked up while the scan runs are held, and those that reach the egress
       FIFO head after the empty walk leave live behind them
   * - ``restore_race``, ``restore_lookup``
     - Restore of a stranded engine under back-to-back packets of its own bucket, and with one packet of
       the bucket in the lookup stages when the restore applies
   * - ``rehome_rate``
     - Back-to-back packets of 64 to 512 bytes, 70% of them to one bucket, whose engine then fails. Over
       8,000 cycles from 3,000 cycles after the last replay has left, every cycle takes a beat at ``in_*``.
       The drain has ended, and a restore of the failed engine written 1,000 cycles after the last replay
       has completed
   * - ``free_pace``
     - 31 one-page packets of one engine, acknowledged together. Every page is free again within 61 cycles
       of the first acknowledgment
   * - ``one_engine_acks``
     - Back-to-back 64-byte packets to one engine, acknowledged 42 to 56 cycles after their last beat on
       ``eg_*``, while both message channels carry heartbeats of other engines in 14 cycles of every 64. The
       throughput is 100% in and out. ``+ack_delay`` sets the delay (42 by default) and ``+ack_burst=0``
       leaves out the bursts

The bench cannot see the scan pointer, so the ``failover`` run sweeps the failed engine's rows in scan order at
three paces to make lookups meet rows in their read-modify-write (DR-05). The cycle invariants are checked on
every packet or every read: sequence numbers of each engine consecutive from 0, at most 32 unacknowledged
packets per engine, and FREE_PAGES never above 512 minus the pages the model knows are held, which a page
freed twice or too early breaks. The reference model is used at packet level only. Where timing leaves the
owner free (a packet looked up before or after the scan wrote its row), the scoreboard accepts any owner the
bucket had since the failure and checks the ordering rule instead, and the exact round-robin mapping is checked
by traffic to every moved bucket once the failover has ended.

The block with the parity change is tested by this testbench as the change patches it, with the tests of
section 12.5 added to its runs. The runs ``rehome_rate``, ``free_pace`` and ``one_engine_acks`` and the
expectation of ``drain_end`` stated above belong to the bench of the tape-out level (section 14).

12. Parity change
=================

The block built with the parity change ("FRU specification and plan", section 11) differs from the base
block only as this section states. Ports, pin order, clocks, resets, latency and throughput are those of
sections 1 to 10, and so is every register not named here.

12.1 Bucket entry parity
------------------------

Bit 7 of every bucket entry holds even parity, so the XOR of the entry's eight bits is 0. Every entry that
the block writes has even parity: the initialisation after ``rst_n`` (bucket b to engine b mod ``ENGINES``,
draining flag clear), and every row that a remap scan writes back. An entry read with odd parity is a
mismatch. The block never repairs an entry except through a remap scan.

12.2 Registers
--------------

The change adds the register below and bit 6 of STATUS and IRQ_ENABLE. The access rules of section 8.1
apply.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 8 12 44

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Content
   * - 0x080
     - SPARE_ENGINE
     - RW
     - axi
     - ``ENGINES`` - 1
     - [5:0] configured spare engine. A write of an ID of ``ENGINES`` or more completes with SLVERR and
       has no effect.
   * - 0x010
     - STATUS
     - RW1C
     - core
     - 0
     - [6] PARITY_ERROR: a lookup, walk, release or remap scan read an entry with odd parity. Bits 0 to 5
       as in section 8.2.
   * - 0x014
     - IRQ_ENABLE
     - RW
     - axi
     - 0
     - [6] enables PARITY_ERROR, bits 0 to 5 as in section 8.2

SPARE_ENGINE is a configuration register like CONTROL. ``rst_axi_n`` returns it to ``ENGINES`` - 1 and
``rst_n`` keeps it. ``irq`` follows bit 6 as section 8.3 states for every STATUS bit.

The effective spare is SPARE_ENGINE if that engine is live, otherwise the first live engine after it in
increasing order, wrapping from ``ENGINES`` - 1 to 0. It is recomputed from the engines' states in every
cycle. When no engine is live there is none, and a packet sent to the spare is dropped as section 7 states.

12.3 Outcome of a mismatch
--------------------------

Every mismatch sets STATUS.PARITY_ERROR. For a lookup the bit is set before the packet's first beat is
presented on ``eg_*``. The table below gives the rest of the outcome for each read.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Read
     - Outcome
   * - Lookup of a packet
     - The packet goes to the effective spare with ``eg_replay`` 0 and that engine's next sequence number.
       If the lookup falls in a failover, from the cycle after an engine is marked failed until the drain
       ends, the packet is handled like a packet of a draining bucket (section 6.2), and if it is held, the
       release reads its owner again. With no engine live it is dropped and counted in NOLIVE_DROP_COUNT.
   * - Owner read of the walk
     - The unacknowledged packet is replayed to the effective spare with ``eg_replay`` 1, or dropped when
       no engine is live.
   * - Owner read of the release
     - The held packet goes to the effective spare with ``eg_replay`` 0, or is dropped when no engine is
       live.
   * - Remap scan read
     - The bucket moves to the effective spare with its draining flag set, whichever engine the scan is for.
       It does not advance the round-robin pointer, so the other buckets of the scan map as section 6.1
       states. The bucket then counts as a bucket that the failure moves (section 6.3).

The ordering rule of section 6.3 covers every packet of a bucket with a corrupted entry whose lookup comes
from the cycle after the failure is marked. A packet of such a bucket that was looked up earlier and sent to
the spare may leave ahead of that bucket's replay, because its real owner was not known when it was sent.

12.4 Concurrent requests
------------------------

The table below adds the cases of the parity change to section 9.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - A mismatch on a row that the scan is about to write
     - A lookup of the corrupted bucket before the scan reads the row mismatches, and a lookup between the
       scan's read and its write of that bucket takes the scan's copy, which still mismatches until the
       scan has given the bucket the spare. Either packet is held, since a failover is running, and is
       released to the bucket's new owner. STATUS.PARITY_ERROR is set by the scan and may also be set by
       the lookup. A lookup after the scan has given the bucket the spare sees its draining flag.
   * - A lookup of a row in the scan's bypass register
     - The scan's copy of the row has even parity in every entry that it remapped, cleared a stale flag of
       or gave the spare. A lookup of such an entry does not mismatch and behaves as section 9 states, and
       STATUS.PARITY_ERROR is not set.
   * - A mismatch while the spare engine is failing
     - The effective spare follows a failure one cycle after the engine is marked. A lookup in that cycle
       may name the failing engine, and the packet is held since a failover is running. A walk or release
       stops on the new failure and reads the owner again. Either packet leaves to the new effective spare.
   * - A mismatch while the spare engine is restored
     - A restore completes only while no packet is in its lookup (section 6.4). Every packet taken from the
       cycle in which the restore completes goes to the restored engine if it is SPARE_ENGINE, and every
       packet taken earlier goes to the effective spare that it was given before.
   * - A write of SPARE_ENGINE and a mismatch
     - A packet taken at ``in_*`` from the cycle of the write's response on goes to the new effective spare.
       For a packet taken earlier the order is free.
   * - Both message channels acknowledging in the mismatch cycle
     - Both acknowledgments take effect as section 9 states, and the mismatch changes neither. The
       packet's sequence number is allocated at its grant, later, so an acknowledgment in the mismatch
       cycle is judged against the window without it. If an acknowledgment is dropped in that cycle,
       STATUS.ACK_DROPPED and STATUS.PARITY_ERROR are both set.
   * - A mismatch and a write of 1 to STATUS bit 6
     - The bit stays set.

12.5 Tests
----------

The testbench of section 11 is patched with the change. It simulates the bucket table's macro with its own
model, whose rows are kept where the testbench can read them and flip a bit of an entry without a path into
the block. Three checks run in every test of every run:

* the macro model checks each write of the table, and a row written with an odd entry fails the run;
* when ``in_ready`` rises after the resets that start each test, and after most other ``rst_n`` pulses,
  every entry must read as the initialisation writes it, with even parity;
* whenever the testbench finds the block idle, an entry that a test flipped and no scan has rewritten must
  have odd parity, and every other entry even parity, with the reference model's owner where that owner is
  live.

The reference model follows section 12.3. A flipped bucket may go only to the effective spare, every failure
or restore adds the new effective spare, and every scan gives each flipped entry the effective spare without
moving the round-robin pointer. The ordering rule of section 6.3 is checked on every packet. A packet of a
flipped bucket looked up before the failure of the replayed packet's engine is exempt, as section 12.3
allows. The model takes the marking from the register poll, a few cycles late, so the directed tests below
send their packets after the poll has seen it, and the stream of ``parity_dr22`` that crosses the marking has
its own check.

The tests are listed in the table below. They run at ``ENGINES`` = 28 with SPARE_ENGINE = 27 unless a test
writes it, and each fails unless the case it names was reached.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Test
     - Covers
   * - ``parity_registers``
     - SPARE_ENGINE reset value, write strobe, reserved bits and SLVERR for an ID of ``ENGINES`` or more, kept
       by ``rst_n`` and reset by ``rst_axi_n``. IRQ_ENABLE bit 6, STATUS bit 6 set by a mismatch and cleared
       by writing 1, ``irq`` through bit 6 alone. Acknowledgments on both channels offered at ten successive
       offsets around a mismatching packet's lookup, all taken and none dropped
   * - ``parity_lookup``
     - Entries of row 0x12 with bit 7, bit 6 or an engine bit flipped: every packet goes live to the spare
       with ``eg_replay`` 0, none is held or dropped, and the entries stay flipped. After SPARE_ENGINE is
       written, packets taken after the response go to the new spare
   * - ``parity_scan``
     - Flipped entries of failed engine 3 and of live engines, in rows with and without engine 3's buckets,
       written back as the spare with the draining flag, STATUS bit 6 and ``irq`` set, and the other
       buckets mapped as section 6.1 states. Then spare 27 fails and its scan gives a flipped entry
       engine 0
   * - ``parity_walk``
     - An entry flipped after the scan wrote its row: the walk replays the failed engine's packets of that
       bucket to the spare with ``eg_replay`` 1, and the entry stays flipped
   * - ``parity_release``
     - The same for held packets: the release sends them to the spare with ``eg_replay`` 0
   * - ``parity_case5``
     - Bucket 5 owned by engine 3, with a packet open on it, flipped to engine 7 (0x03 to 0x07). Engine 3
       fails before the next lookup. The open packet is replayed to the spare, later packets are held and
       follow it, none goes to engine 7, and the scan writes the spare with its flag (DR-17)
   * - ``parity_dr22``
     - Bucket 0x123 of engine 5 with P1 open flips 0x05 to 0x85, engine 5 fails, and P2 is looked up
       before the scan reads row 0x12. P2 is held and leaves after P1's replay, both to the spare. Then
       64-byte packets of the bucket stream across the marking of engine 20: the hold must start in the
       cycle after the marking, not when the scan starts
   * - ``parity_dr23``
     - A second failure whose scan clears the draining flags of the first. One lookup a row is sent as the
       scan writes the row before, so that it reads its row from the scan's bypass, alternating between a
       remapped entry and a cleared flag. STATUS bit 6 stays clear and ``irq``, enabled for bit 6 alone,
       stays low
   * - ``parity_dr24``
     - Spare 27 failed. Bucket 0x123 of engine 9, with P1 open on it, flips: its packets go live to
       engine 0, the first live engine after 27, and none is dropped. Engine 9 fails with the entry flipped
       again after the scan, and the walk replays P1 to engine 0. Spare 27 is restored and takes the
       bucket's packets again
   * - ``parity_failed_owner``
     - Engine 6 fails with three packets open on bucket 6. One engine bit of bucket 6 and of the first other
       bucket of engine 6 whose new owner differs from 6 in one bit is flipped after the scan wrote it, so
       both entries name engine 6 with odd parity. The walk replays the open packets and the release sends
       four held packets of the other bucket to the spare, none is dropped, and the entries stay flipped
   * - ``parity_nolive``
     - Four packets of a bucket of failed engine 6 are held and every other engine fails. Bit 7 of the entry
       is flipped after the last scan wrote its row, and the release drops the four packets. NOLIVE_DROP_COUNT
       reads 4, STATUS bits 0, 2 and 6 are set, every page is free and the entry stays flipped

The runs of the configuration with the change chain these tests after runs of section 11, as the table below
gives.

==  ==================================================================
#   Run (``+test=``)
==  ==================================================================
1   ``workload``
2   ``linerate``
3   ``windows,parity_registers``
4   ``failover,stale_flag,drain_end,scan_starve``
5   ``overlap,parity_dr23``
6   ``restore,parity_dr24``
7   ``shortage,parity_walk,parity_release,parity_failed_owner``
8   ``errors,registers,parity_lookup``
9   ``nolive,parity_nolive``
10  ``reset_core,parity_scan``
11  ``reset_axi,parity_case5,parity_dr22``
12  ``restore_race,restore_lookup``
==  ==================================================================

Some cases are not tested. A mismatch with no engine live is tested at the release's owner read alone
(``parity_nolive``, about 37,000 cycles with its 28 scans). A lookup or a walk that mismatches with no engine
live has no test. The cycles in which the spare is failing or being restored (section 12.4) and a write of
SPARE_ENGINE in the cycle of a mismatch are not aimed at. No run has a walk or release read a good entry
that names a failed engine while another engine is live. STATUS bit 6 is read through the register port, so
the testbench does not check that it is set before the first beat leaves. A mismatch in the cycle of a write
of 1 to STATUS bit 6 is not aimed at either.

13. Page prefetch change
========================

The block built with the page prefetch change ("FRU specification and plan", section 13) differs from the
block with the parity change only as this section states. Ports, pin order, clocks, resets, registers,
latency and the throughput of the rated range are those of sections 1 to 12.

13.1 Erratum of the earlier blocks
----------------------------------

In the base block and in the block with the parity change, a burst of back-to-back 1-beat packets that
arrives while every free page of one parity is in use can be given a page that another packet still holds.
Packets are then stored over each other, and a replay can send wrong data. Packets of two beats or more never
meet the fault. The block with the prefetch change does not have it.

13.2 What a source sees
-----------------------

Between packets, ``in_ready`` stays low for a cycle when the page prefetch could not hand out the next
packet's first page (section 3.1). While both parities have free pages this does not happen. While every
free page of one parity is in use, the prefetch gains one page every second cycle, and a source that offers
packets back to back sees the shares of cycles with a beat accepted below.

=====================================  ===================
Packets                                One parity used up
=====================================  ===================
1 beat (32 bytes or less)              50%
1 and 2 beats in turn                  75%
2 beats and more (33 to 2,048 bytes)   100%
=====================================  ===================

A packet that has started is never stopped for a page, and its latency from its first beat's handshake is
unchanged.


13.3 Tests
----------

The testbench of section 12.5 is patched again. A page watch bound into the page unit keeps its own record
of the pages prefetched and handed out. It fails a run when a page is handed out while another packet holds
it, or with none prefetched, when the free-page bitmap disagrees with the record, and when a search does not
return the lowest free page of each parity. The watch is a file of its own, read only by the project's page watch runs
(``make eco2-watch``). Sign-off's bench, which may not reach inside the block, and runs on a netlist judge pages at
the ports only. The shortage test of section 11 sends its bursts of 1-beat packets at and beyond the length that
overran the earlier blocks (11 packets with the even pages used up, 10 with the odd, and 32), and three
tests are added, chained after ``linerate``, ``overlap`` and ``restore_race``. Each runs with the even and then
the odd pages used up, at ``ENGINES`` = 28.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Test
     - Covers
   * - ``prefetch``
     - Bursts of 8, 10, 11, 12, 16, 24 and 32 back-to-back 1-beat packets to an engine that then fails;
       every replay is judged at the ports
   * - ``prefetch_rate``
     - The share of cycles with a beat accepted over 2,000 cycles of back-to-back traffic, for 1-beat
       packets, a mix of 1- and 2-beat packets, 64-byte, 129-byte and 65- to 2,048-byte packets. Packets of
       two beats or more must get 100%, and the watch confirms that the parity stays used up
   * - ``prefetch_random``
     - Seeded traffic of 1- and 2-beat packets, gapped and back to back, for 12,000 cycles, with two engines
       failing in turn (``+prefetch_seed``, 1 by default; 12 engines or more)

14. Tape-out level and earlier levels
=====================================

The tape-out level is the block with the page prefetch change, with gated SRAM clocks that are not seen at
the ports, and with the changes of release 1.3 ("FRU specification and plan", section 14.8). Sections 1 to
11 describe it. The earlier levels are the base block, the block with the parity change and the block with
the page prefetch change. Besides ``ENGINES`` (introduction), they differ from sections 1 to 11 as the
table below gives, and sections 12 and 13 hold for them with these differences.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Behaviour
     - Earlier levels
   * - Packet for a draining bucket (section 6.2)
     - Joins the hold queue when it reaches the egress grant point while the drain is active, also after
       every replay has left. The drain ends when no replay is pending, the hold queue is empty and no held
       packet is in flight.
   * - Walk and release
     - The next replayed or released packet starts only after the one before it has been sent.
   * - Freeing of one engine's acknowledged slots
     - One slot every second cycle.
   * - Tests of section 11
     - The bench has no ``rehome_rate``, ``free_pace`` or ``one_engine_acks`` run, and its ``drain_end``
       expects every packet looked up between the failure and the drain end to be held.

The release time of section 10 and the acknowledgment time for one engine of section 4.3 are stated for the
tape-out level only.
