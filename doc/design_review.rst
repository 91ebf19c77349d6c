.. ==============================================================
.. design_review.rst
.. Faults found in the plan and their coverage
.. ==============================================================

==========================
FRU design review
==========================

The plan was checked before design work by working concrete cases through it. Each fault below was shown
with a failing case, and the plan in "FRU specification and plan" reads as fixed. DR-01 to DR-12 come from
the first check, DR-13 to DR-17 from a later check of the fixed plan, DR-18 to DR-21 from the model checking
of "FRU failover protocol: model checking results", and DR-22 to DR-26 from a check of the plan of the
parity change (ENGINES = 28, SPARE_ENGINE = 27, bucket 0x123 in row 0x12, byte 3), and DR-27 to DR-29 from a
check of the plan of the page prefetch change, which worked the failing case for each parity, both
parities free, a shortage that begins during a replay, a core reset during a burst and the 16-page credit
through the planned check. Those five cases held. DR-30 to DR-41 come from a check of the plan of the gated
macro clocks (section 14), made before its RTL, which worked a store and a replay fetch in one bank in one
cycle, a lookup in the first cycle after reset, a hold-queue write and release, the bucket table's parity
tests, scan shift and capture, and the power estimate against the workload's traffic. Those six cases held
as well. DR-42 to DR-44 come from a check of the release 1.3 change to ``fru_lp`` (hold rule, walk and
release, page freeing), made on its first RTL and not before it, and from the model checking of its new
rules. It worked a second failure while the release waits and a marked packet waits at the egress head, a
replay target failing in the middle of a walk, the walk's next slot read straight after a grant, the page
freeing with walk skips and restores, a hold push meeting a release fetch, live and retained packets on the
one output, deadlock between the waiting head, the release and the new owner's window, and the release's
rate (19.5 cycles a packet of 512 bytes). Those cases held. The rows below are what the checks found. The last column names
the testbench run (``+test=NAME`` of ``fru_tb``) or the flow run that covers each row. A run marked planned
does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-01
     - Back-to-back 64-byte packets to the 8 engines of one descriptor macro. A write and a free read per
       packet fill the single-port macro, frees fall behind and pages run out.
     - serious
     - Freeing never reads the descriptor macro. Start pages are kept in flops, the rest come from the links.
     - ``linerate``
   * - DR-02
     - Full window with two acknowledgments in one cycle. The slot is reused before its old start page is
       read, so a live page is freed and the old one leaks.
     - serious
     - Window room counts from a free pointer that advances only after the slot's pages are freed.
     - ``windows``
   * - DR-03
     - An engine stops acknowledging and its window fills before it is marked failed. Its next packet blocks
       the FIFO head forever and the walk waits behind it.
     - serious
     - Every hold push is made at the FIFO head in arrival order, and a packet there with a failed owner is
       held.
     - ``failover``, failover message model
   * - DR-04
     - A replay, a release and a live packet to one owner allocate from its tail in one cycle, giving a
       duplicate sequence number or a lost slot.
     - serious
     - Sequence numbers are allocated at the grant only, one packet a cycle.
     - ``windows``
   * - DR-05
     - A lookup between the scan's read and write of its row takes the new owner from the bypass but ignores
       the draining flag, so the packet overtakes its bucket's replay.
     - serious
     - The scan pointer passes a row at its read, and a row from the bypass always honours its flag.
     - ``failover``, lookup pipeline model
   * - DR-06
     - A replay target fails mid-walk. A later packet of the bucket reaches the next owner before an earlier
       one is replayed from the failed target, or the walk waits on a dead window.
     - serious
     - A new failure stops every walk and release at a descriptor boundary. They resume after the new
       failure's walk, newest first, with fresh owner reads.
     - ``overlap``, failover message model with two failures
   * - DR-07
     - A 2,176-byte packet stores a wrapped length and leaks 16 pages. A missing ``in_last`` does the same.
     - serious
     - The packet is cut at its 64th beat, the rest dropped up to ``in_last``, and a status bit is set.
     - ``errors``
   * - DR-08
     - After the parity change, a parity error sends packets to a spare engine that has failed, and walk and
       release reads go unchecked.
     - serious
     - The spare is used only if live, else the no-live-engine outcome. Every table read is checked. With
       the patch, the effective spare (DR-24) replaces the first rule.
     - ``parity_walk``, ``parity_dr24``, ``parity_failed_owner`` and ``parity_nolive`` on the patched sources
   * - DR-09
     - A core reset in mid-traffic clears the telemetry stages, so ``tel_n_out`` loses data.
     - serious
     - The telemetry stages take no reset.
     - ``reset_core``
   * - DR-10
     - At the slow corner the table data cycle holds macro output, byte select, bypass and the liveness
       check, about 86 ps short.
     - serious
     - That cycle carries only select and bypass. The checks move one cycle east, 7 of 8 cycles planned.
     - ``workload`` (latency figure), placed timing at SS of run ``place-7`` (-8.1 ps over the whole design)
   * - DR-11
     - A 5-beat packet takes its second page the cycle before the next packet takes its first, so one
       prefetched page is not enough.
     - minor
     - Two free pages are always prefetched.
     - ``linerate``
   * - DR-12
     - A scan flop cannot drive the 200 um telemetry wire within the transition limit, and the short
       segments have 300 ps, not 320.
     - minor
     - A strong buffer per bit in the south band, budgets restated.
     - Floorplan check of a straight crossing at matching offsets (CI); sign-off timing of the telemetry paths (planned)
   * - DR-13
     - One engine's unacknowledged packets leave 15 free pages. A 2,048-byte live packet is granted, stalls
       for pages in its middle and blocks the replay that would free them. The port hangs.
     - serious
     - Page and hold-queue shortage stop ingress only between packets, with 16 pages and 32 entries kept in
       reserve for a new packet.
     - ``shortage``
   * - DR-14
     - A packet granted to an engine is still arriving when the engine fails under egress backpressure. The
       walk starts and reads the slot before its descriptor is written, replaying stale pages and losing
       the packet.
     - serious
     - The walk also waits until every packet that entered before the failure is sent to its last beat with
       its descriptor written.
     - ``restore``
   * - DR-15
     - An engine is restored while its own scan runs. The scan gives it buckets back and the walk waits for
       room in the very window it is walking.
     - serious
     - A restore stays pending while any scan, walk, release or drain is active, then clears the window.
     - ``restore``
   * - DR-16
     - Packets acknowledged out of order behind an unacknowledged head are replayed again, or, if skipped,
       their pages are never freed.
     - serious
     - The walk replays only slots whose acknowledgment bit is clear and frees the pages of the others.
     - ``failover``
   * - DR-17
     - After the parity change, the remap scan reads a corrupted owner unchecked and writes it back with good
       parity. The error is hidden and a new packet overtakes its bucket's replay.
     - serious
     - Planned with the parity change. The scan's read is checked, a bad entry is written back with the
       spare (or next live) engine and its draining flag, and the status bit is set.
     - ``parity_case5``, ``parity_scan`` on the patched sources
   * - DR-18
     - A replay is still leaving when its target engine fails. The new failure's walk reads the slot of that
       replay before its descriptor is written.
     - serious
     - A walk starts or resumes, and a release sends, only when no replay or release packet is in flight.
     - Failover message model (rule taken out gives the counterexample), ``overlap``
   * - DR-19
     - Every engine fails, then one is restored. The buckets left on failed owners while no engine was live
       are never moved, and the ordering rule breaks.
     - serious
     - A scan that finds no live engine leaves its engine stranded, and a restore queues every failed engine
       for a new scan. Liveness is judged at the egress FIFO head.
     - Failover message model, ``nolive``
   * - DR-20
     - A stale draining flag is compared with the scan pointer at the east-side decision, after the pointer
       has moved, and a packet overtakes a held one of its bucket.
     - serious
     - The pointer comparison is taken in the table-read cycle and carried with the packet.
     - Lookup pipeline model, ``failover``
   * - DR-21
     - The drain ends between a packet's table read and its decision, so that packet is held while a later
       one of its bucket goes live.
     - serious
     - A set flag counts at the decision only if the drain is active then or the scan that set it still runs.
     - Lookup pipeline model, ``failover``
   * - DR-22
     - Engine 5 owns bucket 0x123 with packet P1 unacknowledged. Bit 7 of the entry flips (0x05 to 0x85)
       and engine 5 fails. Before the scan reaches row 0x12, P2 of 0x123 mismatches, goes live to the
       spare and leaves ahead of P1's replay, where without the change it would have been held.
     - serious
     - A mismatch counts as a set draining flag, so the packet is held and the release sends it to the
       spare. The fix as proposed held it only while a scan or drain is active, which leaves the cycles
       between the marking and the scan's start open. The hold runs from the cycle after the marking
       (failure pending) until the drain ends. A packet looked up before the marking is not held.
     - ``parity_dr22`` on the patched sources, with the ordering check, and a stream across the marking
       that a hold from the scan's start alone fails
   * - DR-23
     - The scan's work byte for a remap to engine 3 is 0x43 with bit 7 at 0, and a stale-flag clear
       leaves odd parity as well. A lookup that takes the row from the bypass mismatches with no bad bit
       stored, sets the status bit and sends the packet ahead of the replay.
     - serious
     - Parity is made in the work register on a remap, on a flag clear and for a spare entry, and the
       lookup checks the byte after the bypass mux.
     - ``parity_dr23`` on the patched sources: lookups paced by the scan's row writes into its bypass,
       of remapped entries and cleared flags, no status bit
   * - DR-24
     - Spare 27 fails, then bucket 0x123 (owner 9, live) flips a bit. Every packet of 0x123 is dropped as
       no-live with 27 engines live, and if engine 9 fails, the walk drops its retained packet.
     - serious
     - An effective spare, recomputed in every cycle, is SPARE_ENGINE or the first live engine after it.
       Lookup, walk, release and scan use it, and a drop happens only when no engine is live.
     - ``parity_dr24`` on the patched sources (lookup and walk with the spare failed, then restored),
       ``parity_scan`` (scan with the spare failed)
   * - DR-25
     - An 8-input XOR and a steering mux in the table's data cycle add about 170 ps at SS where about
       100 ps are left.
     - serious
     - Bit 7 is registered with the selected byte and checked at the start of the next cycle beside the
       table, and the steering sits at the east-side input stage. Latency stays 7. The walk's and
       release's check waits for their decide state for the same reason. In the layout the scan's modify
       cycle and the decide state still missed by 153 and 84 ps, so the scan now keeps its bad entries
       in a mask of their own, and a bad owner is replaced and decided again a cycle later.
     - ``workload`` on the patched sources (7 cycles); the ECO's routed timing at SS, no end below zero
       on the router's extraction (run e7 of "Closure of the parity ECO")
   * - DR-26
     - The spare islands hold a few gates and flops each, none east of the array, where the patch needs
       on the order of a hundred gates and about 12 flops, some 200 um from the islands.
     - minor
     - Handled in the layout. The change's ECO uses the islands where they serve and places its other
       cells beside their logic. Synthesis of the new logic gives 643 gates and 48 flops, more than the
       review assumed.
     - ECO run record of run e7: 79 of the 751 spare cells used (32 of 89 beside the table), 3,336 cells
       added, of them 1,500 nearest the table island, 1,030 the walk's, 726 the registers' and 157 east
       of the array
   * - DR-27
     - The planned check ends in a spare OA21 ahead of the ``in_ready`` register, ANDed with the register's
       present input. The nearest spare OA21 stands 65 um from the register, and the path from ``rst_n``
       to its input had 40.9 ps of setup slack at SS in the parity database. The wire out and back and the
       gate's delay (about 45 ps) leave about -28 ps, and the ``in_valid`` paths through the next value of
       ``in_packet`` get longer too.
     - serious
     - The check joins the start condition where ``pages_room`` enters it, on paths from registers only, so
       ``rst_n``, ``in_valid`` and ``in_last`` keep the cells they use. It replaces ``pages_room`` at its
       one functional load, and the dropped tail of an oversize packet is no longer held by it.
     - The ECO's routed timing at SS (``eco_prefetch_paths.rpt`` of ``make eco-prefetch``) and sign-off's
       setup check of ``fru_eco2``; equivalence of the ECO netlist to the patched RTL
   * - DR-28
     - All even pages in use, 200 odd pages free, back-to-back 1-beat packets: ``in_ready`` reads 1, 0, 1,
       0 between packets. "FRU interface specification", section 3.1, lists the reasons for which
       ``in_ready`` falls as the only ones, and this one was not among them. The plan's section 4.1 still
       said that two pages are always prefetched.
     - minor
     - The reason is listed in section 3.1 and what a source sees in section 13.2 of the interface
       specification. Section 4.1 of the plan gives the search's rate for one and for two parities.
     - ``prefetch_rate`` on the patched sources, which measures the share of cycles with a beat accepted at
       a one-parity shortage, and ``prefetch`` and ``prefetch_random``, which run bursts and seeded traffic
       through it
   * - DR-29
     - The plan derived the free page that a starting search needs from "4 pages prefetched and 2 in
       flight". ``free_count`` already counts prefetched pages, and the registered search results stay set
       in the bitmap until they load, so those terms are not extra.
     - none
     - The conclusion holds: with ``pages_room`` high, at least 31 pages are free in the bitmap whenever
       the check counts on a search. The plan's section 13.1 gives that figure.
     - the reviewer's cycle model (34 to 40 free pages of one parity, lowest bitmap count 31), and the
       page watch (``tb/fru_page_watch.sv``, ``make eco2-watch``), which fails a run when a page is handed
       out while its bitmap bit says it is in use
   * - DR-30
     - The plan did not say where the power check takes the toggle rate of a gated macro's clock pin. Its
       net exists only after layout, so an activity from the RTL's simulation would not annotate it, and a
       clock net left to the clock's own rate would charge each gated macro 4.2 mW and give about 353 mW.
     - moderate
     - None needed in the design. The sign-off power check simulates the final netlist on the workload and
       counts every net, the gate outputs and macro clock pins included (``signoff-eco2-1`` shows each
       ungated macro clock pin at the clock's rate from that count). Section 14.6 says so and gives the
       power expected at a gated retention macro (about 0.6 mW of Liberty power) and a descriptor macro
       (about 0.15 mW).
     - sign-off's power check of ``fru_lp``, per instance
   * - DR-31
     - The enable of link macro 0's gate keeps about 3 ps of setup at SS by the plan's own figures, and
       link macro 1's about 22 ps, not 25 ps or more as the plan said. A hold buffer on the shared enable
       ahead of the branch to the gate would take that margin. The fallback (an early chase read) was not
       designed.
     - moderate
     - The figure for link macro 1 is corrected. The enable paths to the gates are timed and repaired as
       any other path in the new implementation, and the layout's figures at the 39 gates are recorded.
       The fallback stays the early chase read, to be designed only if the layout misses.
     - setup at SS on the gates' enable pins in the routed layout (the level's route gate) and in sign-off's
       setup check of ``fru_lp``; the worst ends of both are port paths, not gate enables ("Closure of the
       gated-clock derivative")
   * - DR-32
     - The kit's model makes a macro's read data unknown after an edge without an access, so the bench of
       an ungated level shows any logic that reads them then. With the gate there is no such edge, the data
       keep the last access, and the same fault would pass the derivative's bench.
     - minor
     - None needed in the design. The patch changes only the wrappers' clock path and their ``scan_en``
       port, and no logic that reads macro data, so the prefetch level's bench, which runs with the kit's
       model, stands for that logic. Section 14.1 says that the data keep the last access (a write loads
       them too) and that the derivative's bench alone does not show such a read.
     - the prefetch level's bench and gate-level runs in ``signoff-eco2-1``; the patch itself
       (``lp/macro_clocks.patch``), which touches the wrappers and four port connections only
   * - DR-33
     - The access rates looked inconsistent: every live packet makes one lookup and one descriptor write,
       yet the table shows 0.044 accesses a cycle and the four descriptor macros 0.025 together.
     - minor
     - None needed. The table's 661 accesses in the run's 15,042 cycles include the 256 row writes of its
       initialisation and 7 remap writes, and its 398 lookups equal the run's 398 packets and the 398
       descriptor writes. Section 14.6 gives the counts.
     - ``make lp-estimate`` on the workload (398 packets, 15,042 cycles)
   * - DR-34
     - Scaling the drop by the block's or the column's power ratio is not a bound: cells and stated macro
       power near the worst node do not fall, so that node keeps more of its drop. With 30% of the drop
       from cells, VSS would be about 7.8 mV.
     - minor
     - The scaled figure is kept as the plan's estimate, and the level's drop goal is the share itself
       (11.67 mV), not the estimate. The analysed drop is compared with the estimate in the run record.
     - sign-off's static drop check of ``fru_lp`` against the goal ``ir_drop_mv`` of 11.67
   * - DR-35
     - The estimate uses the power check's workload, which has no failover. With gating the macro power
       follows the traffic, and during a replay a bank is read as well as written, a descriptor macro is
       used in every cycle and the hold queue takes pushes: about 230 mW and 7.7 mV by the reviewer's
       estimate.
     - minor
     - Section 14.6 gives the replay case as the reviewer worked it. The goals are set on the power check's
       workload, as the sign-off limits define it. During a replay the drop stays inside the share, and the
       power, about 230 mW, stays under the release's bound of 260 mW but not under the workload's goal of
       227 mW.
     - none; the power check runs the workload only
   * - DR-36
     - The plan placed the power goal under "the 260 mW that the release asks" without a source.
     - minor
     - Section 14.6 names the bound as the release's own goal for the derivative, set with the level.
     - none (document)
   * - DR-37
     - The kit's macro model charges the clock energy at every edge, whether or not the macro is enabled. A
       compiled SRAM gates its own array clock with its enable, so most of the saving belongs to this
       model and not to silicon.
     - minor
     - Section 14 states that the saving and the figures are those of the kit's abstract macro model. A
       compiled memory would save less, but every figure of the block's sign-off rests on the same model.
     - none (document)
   * - DR-38
     - The plan argued hold at a gate's enable from the slow corner's hold times, while hold is signed off
       at the fast corner.
     - minor
     - Section 14.3 gives the fast corner's hold times (-5 to -58 ps), and the conclusion holds.
     - sign-off's hold check of ``fru_lp`` at FF
   * - DR-39
     - A hold push and a release fetch can meet in one cycle on the single-port hold queue, and the plan
       gave no rule for it.
     - minor
     - The RTL's rule, now in section 3: a push wins, and the release fetch waits for a cycle without one.
       Pushes are made at the egress grant, at most one a cycle. The gate is enabled for whichever
       proceeds.
     - ``failover``, ``overlap``, ``restore`` and ``parity_release``, which push and release, on the RTL and
       both netlists of ``fru_lp``
   * - DR-40
     - The bench's table model counts its own clock edges as core cycles. If the models of the other 39
       macros did the same, gating them would break the bench's timing.
     - minor
     - None needed. Only the table's model counts edges. The other macros use the kit's model, which counts
       nothing. Section 14.1 says so.
     - the bench's 12 runs on the RTL of ``fru_lp``
   * - DR-41
     - Equivalence proves the derivative's netlists equal to its own RTL only. Nothing run shows that this
       RTL has the prefetch level's function.
     - minor
     - The patch changes only the wrappers' clock path, so the function outside the macros' clock pins is the
       prefetch level's by construction. The prefetch level's whole bench runs on the derivative's RTL and
       both netlists, and the page watch runs on its RTL. The netlists are proved against the derivative's
       RTL, the routed one with registers matched by behaviour, since its repair rebuilds cones.
     - the bench's 12 runs on the RTL and in gate-level simulation of both netlists in sign-off of
       ``fru_lp``; ``make lp-watch``
   * - DR-42
     - With the new hold rule the drain no longer waits for marked packets whose owner is live. A packet of
       bucket 0x004 marked during the drain waits in the FIFO behind a packet for a full window while the
       drain ends. A later packet of the bucket is looked up unmarked, another engine fails, a replay is
       pending again, the marked packet is pushed, and the later one leaves first (packet 41 of bucket 004
       overtaken by packet 42).
     - serious
     - A mark for holding lapses when the drain that set it ends (section 5, rule 7). The marks stand beside
       the FIFO entries and the head, and the drain's end clears them.
     - ``mark_lapse`` (fails on the RTL before the fix); the failover model's ``failover_without_mark_lapse``
       counterexample and its proofs
   * - DR-43
     - The same fault through a restore: with an engine left failed from an earlier failover, a restore of
       another engine completes while the marked packet waits, and the remap scan that the restore queues
       makes a replay pending again, so the marked packet is pushed behind a later one.
     - serious
     - The fix of DR-42, since the mark has lapsed before the scan is queued.
     - the failover model's proof with a restore; no bench run takes this path
   * - DR-44
     - ``drain_end`` was changed to accept fewer packets held than sent, and no bench run held a marked
       packet in the FIFO across a drain's end with a later failure or restore. The other new runs,
       ``rehome_rate`` and ``one_engine_acks``, measure rates and leave the order to the reference model.
     - minor
     - ``mark_lapse`` covers the first path. The restore path of DR-43, a storm of failures and restores under
       sink backpressure and a reset in each new state of the egress and walk are not run.
     - ``mark_lapse``; the rest is open (README)
