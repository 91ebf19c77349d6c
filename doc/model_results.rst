..
   ----------------------------------------------------------------------------
   model_results.rst    failover protocol model checking results
   ----------------------------------------------------------------------------

=============================================
FRU failover protocol: model checking results
=============================================

The failover rules of the FRU specification (section 5) were checked before the RTL of ``fru_failover``
and ``fru_lookup`` with two Murphi models and the Rumur model checker. The message model follows packets,
acknowledgments, failures, the remap scan, the replay walk, the hold queue and restore as atomic steps. The
pipeline model follows the bucket table, the remap scan's read, modify and write with its bypass register,
and the lookup pipeline of the specification's section 2, one clock cycle a step. Both run at the smallest
size at which requests collide. Every figure below comes from the last ``make model`` run on the models
with rules 6 and 7 as changed for the wait at the FIFO head and the lapse of a mark (sections 4.11 and
4.12), with Rumur 2025.02.02, the verifier compiled with ``-O2 -mcx16`` and run on two threads.

1. Properties
=============

Both models check the properties in the table below. An assertion fails in the step that breaks the
property, and the verifier prints the trace that led there.

=============  ==================================================================================
Property       Check
=============  ==================================================================================
Ownership      A packet is granted only to a live engine that owns its bucket at that moment.
Data           A packet is sent with the descriptor it was stored with: a walk never reads a slot
               whose descriptor is not yet written, an acknowledged packet is never sent again,
               and no packet is sent after its pages were freed.
Order          When a packet of bucket b is granted to engine e, every earlier packet of b still
               outstanding sits in e's window already. The ordering rule (no new arrival for a
               re-homed bucket leaves before that bucket's last replayed packet) is checked as a
               separate assertion.
Deadlock       Every packet is acknowledged or dropped by the no-live-engine rule, and every scan,
               walk, release, drain and restore ends (message model only, see 2.3).
Messages       An acknowledgment that the window state does not expect (outside the window or for
               a slot already acknowledged, from a live engine) is an error, and so is an owner
               read by a walk or release that returns a failed engine while another is live.
=============  ==================================================================================

2. Failover message model
=========================

2.1 Contents
------------

The model (``model/failover.m``) holds three engines, two buckets, windows of two slots (sequence numbers
modulo four), a hold queue of two entries, five pages and three packets of one or two pages each. The
bucket table starts with bucket b on engine b mod 3. A packet takes its first page at its first beat and
any further page later while its beats arrive, is looked up in arrival order, and reaches the egress FIFO
head, where it is dropped, pushed to the hold queue or granted. A live grant can happen before the last
beat has arrived. The descriptor is written when the last beat leaves. Each engine acknowledges what it
has received, in any order, and the head advances over acknowledged slots and frees their pages.

Any live engine can be marked failed at any step, up to the configured number of failures. A failure is
queued for the remap scan, which handles one bucket a step with the round-robin pointer and the live set
fixed at its start. A finished scan pushes its walk, and the newest walk runs. A walk step either frees an
acknowledged slot, drops a packet whose owner is failed while no engine is live, or reads the new owner,
waits for room and sends the replay in two steps (grant, then last beat with the descriptor write). The
release and the restore register follow rule 6 and the restore rule, with the changes of section 4.

At the FIFO head, a packet whose owner is failed is pushed to the hold queue, or dropped if no engine is
live. A packet marked at its lookup because its draining flag was honoured is pushed only while a replay
is pending, which means a failure waits for its scan or is being scanned, or a walk is stacked or
running. Otherwise it waits at the head until the hold queue is empty and no released packet is between
its owner read and its grant, and then leaves live to the owner of its lookup. The drain ends when no
replay is pending, the hold queue is empty, no release is between its owner read and its grant, and no
packet in the FIFO has a failed owner. The last condition stands for the specification's count of packets
that saw a failed owner at their liveness check, since the model judges liveness at the FIFO head (section
4.7). The drain end does not wait for the last released packet to be sent or for marked packets. When
the drain ends, the mark of every packet in the FIFO lapses, and such a packet then leaves live in its
turn unless its owner has failed (section 4.12).

2.2 Configurations and results
------------------------------

The full combination of two failures and a restore at three engines takes 196 s, which leaves too little
margin under the five-minute limit, so ``make model`` checks three smaller configurations instead. The
table gives each one with the figures of the last ``make model`` run. No configuration reports an error.

==============  ===========================================  ===========  ============  ======
Configuration   Constants changed                            States       Rules fired   Time
==============  ===========================================  ===========  ============  ======
two failures    none (3 engines, 2 failures, 0 restores)       9,077,209    28,890,398  57 s
restore         1 failure, 1 restore                             941,114     3,566,134  6 s
no live engine  2 engines, 2 failures, 1 restore               8,066,815    29,149,595  46 s
==============  ===========================================  ===========  ============  ======

A state takes 224 bits in the first configuration.

2.3 Deadlock check
------------------

Rumur's liveness check proved too slow at this size (about 5,000 states a second in an early run). Deadlock is therefore
checked as a stuck state. Every rule changes the state, the arrivals, failures and restores are bounded,
and packets only move forward, so the state graph has no cycle. A rule named ``quiescent`` is enabled only
in the final state (every packet retired, nothing scanning, walking, held, draining or pending). Any other
state with no enabled rule is reported as a deadlock.

2.4 What the model leaves out
-----------------------------

The following are not in the message model: cycle timing and the pipeline (section 3 covers the lookup),
the heartbeat miss count (a failure can be marked at any step instead), HB_ENABLE, oversize cutting, bad
engine IDs, counters and STATUS, two acknowledgments in one cycle, the descriptor write buffer, page
identities and link chains (pages are counted per packet), and the separate free pointer (pages are freed
as the head advances). Two failures together with a restore are not in ``make model``. That
configuration (``RESTORES`` = 1 on the first line of the table) was run once on the final model through
``model/check.sh`` with a limit of 600 s: 28,296,327 states, 107,294,502 rules fired, 196 s, no error.

3. Lookup and remap pipeline model
==================================

3.1 Contents
------------

The model (``model/pipeline.m``) has one rule, a clock cycle, whose parameters are the cycle's inputs: a
first beat for one of the four buckets or none, an engine marked failed or none, and whether the FIFO
head may be granted, the release may send and the running walk may finish. The table below gives what
happens in each pipeline cycle of a packet.

=====  =============================================================================================
Cycle  Work in the model
=====  =============================================================================================
2      Packet enters. Table read of its row if the lookup has the port, which it always has. The
       scan-pointer comparison is taken here (finding F8).
3      Read data arrives. A row between the scan's read and its write is taken from the bypass
       register. Owner and flag are kept.
4      Delay.
5      Decision: hold if the owner is failed, or if the flag is set and honoured (finding F9). The
       packet enters the FIFO and keeps whether its owner was failed.
6      FIFO head: hold push if the owner was failed at the decision or is failed now, or if the
       packet was marked by its flag while a replay is pending. A marked packet otherwise waits
       until the hold queue is empty. Other packets are granted when the input allows.
=====  =============================================================================================

The table holds two rows of two buckets and starts with bucket b on engine b mod 3. The scan reads a row
in a cycle without a lookup read, builds the new row in the bypass register in the next cycle, and writes
it in the first cycle after that without a lookup read. The pointer passes a row at its read, and the scan
reads the next row only after the write, because there is one bypass register. The bypass register is
taken by every lookup whose data arrives from the cycle after the scan's read data until the write cycle
included. The drain, the hold queue of two and its release follow rules 3, 6 and 7, and the drain end
counts as held in flight only the packets in the FIFO whose owner was failed at the decision. In the
cycle in which the drain ends, the marks of the packets in the FIFO lapse, that of the packet decided in
that cycle included: the model decides it with the drain still active, the RTL with the drain ended. A
walk ends in any cycle after its start condition holds and no scan is pending. The check uses three
packets, three engines and two failures.

3.2 Results
-----------

The table gives the figures of the last ``make model`` run, which found no error.

=============  ==========  =============  ========  =============
Configuration  States      Rules fired    Time      State size
=============  ==========  =============  ========  =============
pipeline       1,667,858   20,290,424     48 s      274 bits
=============  ==========  =============  ========  =============

Besides the properties of section 1, the model asserts that a packet for a bucket whose replay is pending
is decided for holding, and that no bucket remapped in the current drain loses its draining flag in the
table or the bypass register until the drain ends.

3.3 What the model leaves out
-----------------------------

The pipeline model has no progress check, since every state can always take an idle cycle. The ingress
cycles 0 and 1 are left out (a packet enters at its read cycle). Walks and releases are abstract: they
read the owner without using the table port. Window room, egress backpressure and pages are one input,
the table initialisation after reset and the parity change are not modelled, and the FIFO is bounded only
by the three packets. A lookup read can be issued in every cycle. The scan then gets the port only in
cycles without a lookup read, so back-to-back 1-beat packets can hold it off for as long as they last.
The plan expects at most one read every second cycle, which holds only for packets of 64 bytes or more.
This is not checked and is listed for the testbench in section 5.

4. Counterexamples and the rules they gave
==========================================

Each rule can be taken out again by a constant in the model, and ``make model`` runs each such variant
and requires its counterexample. The table lists them. F1 to F5 and F8 (DR-05) were known from the
design review of the plan and are shown again. F6, F7, F9, F10 and F12 were found by the models. F11
checks the wait at the FIFO head of the changed rule 6. F12 has a variant in each model.

=====  ==============================================  ===================================================
ID     Constant (variant run)                          Property that fails without the rule
=====  ==============================================  ===================================================
F1     ``FIX_A_PAGE_RESERVE``, ``FIX_A_HOLD_ROOM``     deadlock
F2     ``FIX_B_RESTORE_WAIT``                          ownership
F3     ``FIX_C_WALK_START``                            data (unwritten descriptor read)
F4     ``FIX_D_PARTIAL_ACKS``                          data (acknowledged packet sent again)
F5     ``RULE_5_STOP_WALKS``                           walk reads a failed owner
F6     ``FIX_E_SEND_BOUNDARY``                         data (unwritten descriptor read)
F7     ``FIX_F_RESCAN``                                release reads a failed owner
F8     ``RULE_2_BYPASS_HONOUR``                        packet for a bucket with a pending replay not held
F9     ``FIX_G_HONOUR_AT_READ``                        order
F10    ``FIX_H_CONFIRM_HONOUR``                        order
F11    ``RULE_6_WAIT_AT_HEAD``                         order
F12    ``FIX_I_MARK_LAPSE``                            order
=====  ==============================================  ===================================================

In the last run every variant gave its counterexample.

In the scenarios below, E0 to E2 are engines, b0 to b3 buckets and P0 to P2 packets in arrival order.

4.1 F1: page shortage and hold-queue room
-----------------------------------------

With packets allowed to start on one free page, the checker found the sequence below.

====  ================================================================================
Step  Event
====  ================================================================================
1     P0 (b0, 2 pages) is granted to E0. P1 (b0, 2 pages) arrives. P2 (b0, 2 pages)
      starts on the fifth and last page.
2     E0 and then E1 are marked failed. P1 is pushed to the hold queue.
3     Both scans end. E1's walk waits for P2, which entered before E1 failed.
4     P2 needs a second page for its next beat. Pages come back only from acknowledged
      replays, which wait for the walk. Nothing can move.
====  ================================================================================

With the hold-queue room check alone removed, a third packet for a draining bucket waits at the FIFO
head for a full hold queue, the newer walk waits for it, and the release waits for the walk. The rule
kept is the specification's: a packet starts only when the pages for the largest packet and room in the
hold queue for every packet between ingress and the FIFO head are free, so a shortage stops ingress only
between packets.

4.2 F2: restore during failover
-------------------------------

====  ================================================================================
Step  Event
====  ================================================================================
1     P0 (b1) is looked up on E1 and granted. E0 is marked failed and a restore of E0
      is written.
2     P1 (b0) is looked up and carries owner E0.
3     The scan moves b0 to E1 with its draining flag. The restore completes at once.
4     P1 reaches the FIFO head. E0 is live again, so P1 is granted to E0, which no
      longer owns b0.
====  ================================================================================

Rule kept: the restore waits until no scan, walk, release or drain is active and the hold queue is
empty, and the model asserts that the restored engine's window is then empty.

4.3 F3: walk start before the last beat
---------------------------------------

With the plan's first rule 4 (walk starts when no packet of the failed engine is between lookup and
grant), P0 (b1) is granted to E2 on its first beat. E2 is marked failed and its scan ends while P0's beats
are still arriving. E2's walk reads P0's slot before its descriptor has been written. Rule kept: the
specification's count of packets that entered before the failure against packets that have passed the
grant or the hold push and, if granted, left with their descriptor written.

4.4 F4: partial acknowledgments
-------------------------------

P1 is granted to E1 and acknowledged, but the head has not yet moved over it. E1 is marked failed, and the
walk, replaying every slot from head to tail, sends P1 again. Rule kept: a slot whose acknowledgment bit is
set has its pages freed and sends nothing.

4.5 F5: replay target fails during a walk
-----------------------------------------

P0 (b0) is in E0's window. E0 is marked failed and its scan starts. E1 is marked failed, and the first scan
moves b0 to E1. Without rule 5, E0's walk continues and reads owner E1, which has failed and whose own
scan has not run. Rule kept: rule 5 (every walk and release stops at its next descriptor boundary, and
the newest failure's scan and walk run first).

4.6 F6: a replay still being sent when its target fails
-------------------------------------------------------

This case was found by the message model.

====  ================================================================================
Step  Event
====  ================================================================================
1     P0 and P1 (b1) are granted to E1. P0 is acknowledged and retired.
2     E1 is marked failed. The scan moves b1 to E2, and E1's walk grants P1 to E2 as a
      replay. Its last beat has not left (egress not ready).
3     E2 is marked failed. Its scan ends. Every packet that entered before E2's failure
      has passed the grant, so the walk start rule of F3 holds.
4     E2's walk reads P1's new slot, whose descriptor is not yet written.
====  ================================================================================

The count of F3 covers packets from ingress only. New rule: a walk starts or resumes, and a release sends
its next packet, only when no replay or release is being sent, so the descriptor of the packet in flight
has been written. Rule 5's descriptor boundary is the write of that descriptor.

4.7 F7: restore after every engine has failed
---------------------------------------------

This case was found by the message model with two engines.

====  ================================================================================
Step  Event
====  ================================================================================
1     E0 and E1 are marked failed. Both scans find no live engine and leave b0 on E0
      and b1 on E1. Both walks end and the drain ends.
2     P0 (b1) is looked up with owner E1, failed. E0 is restored.
3     P0 reaches the FIFO head. An engine is live, so P0 is pushed to the hold queue.
4     The release reads owner E1, which is failed, and no scan will ever move b1.
====  ================================================================================

With the first rule added alone, a second trace showed P1 (b0) held for failed owner E0 just before E0's
restore and P2 (b0), looked up after it, granted live ahead of P1. New rules: a scan that finds no live
engine marks its engine stranded, and when a restore completes, every other stranded engine is queued
for the remap scan again. The owner's liveness is judged at the FIFO head only, so the lookup contributes
the draining flag and the FIFO head holds a packet whose owner is failed then. The drain end (rule 7)
counts a packet in the FIFO whose owner is failed as a held packet in flight.

The first version of the model also found that the walk of a failed engine whose window was empty ended
before its start condition held. The drain ended, the engine was restored, and a packet looked up before
the failure was granted to the restored engine, which no longer owned its bucket. The walk end now waits
for the start condition of F3 as well, and the drain-end rule above covers the same case.

4.8 F8: lookup between the scan's read and write
------------------------------------------------

With the scan pointer passing a row at its write and bypass flags not honoured (the plan before its
review), the pipeline model gives the case below. Cycle numbers are model cycles.

=====  ===================================================================================
Cycle  Event
=====  ===================================================================================
0      P0 (b0) enters. E1 is marked failed.
1      P0 reads row 0. The scan of E1 starts. E0 is marked failed.
2      The scan reads row 0 (b0, b1). P1 (b1) enters.
3      P1 reads row 0 while the scan builds it with b1 on E2 and its flag set. Row 0 is
       not yet behind the pointer, so P1's honour bit stays clear.
4      P1's data comes from the bypass register: E2, flag set, not honoured.
5      The scan writes row 0.
6      P1 is decided live although E1's replay of b1 is pending.
=====  ===================================================================================

Rule kept: rule 2 (the pointer passes a row at its read, and a bypass hit honours its flag).

4.9 F9: stale flag judged against the pointer at the decision
-------------------------------------------------------------

This case was found by the pipeline model. With the pointer comparison taken at the decision (cycle 5),
the checker found the case below.

=====  ===================================================================================
Cycle  Event
=====  ===================================================================================
0-7    E1 fails. The first scan moves b1 to E2 with its flag set, and the drain ends with
       that flag left in the table.
8      E0 is marked failed and the first drain ends.
9      P1 (b1) reads row 0. The scan of E0 starts with no drain active.
10     The scan reads row 0 and the pointer passes it. P1's data shows the stale flag.
11     P1 is decided: row 0 is now behind the pointer, so the stale flag is honoured and
       P1 is held. P2 (b1) reads row 0 and its data comes from the bypass register with
       the flag rewritten to 0.
14     P2 is decided live and is granted in cycle 16. P1 is released in cycle 17.
=====  ===================================================================================

New rule: the comparison of the row with the scan pointer is taken in the cycle of the table read and
travels with the packet.

4.10 F10: drain ends between a lookup and its decision
------------------------------------------------------

This case was found by the pipeline model, with F9's rule in place.

=====  ===================================================================================
Cycle  Event
=====  ===================================================================================
0-5    E2 is marked failed, and its scan (no drain active) moves b2 to E0 and sets the
       flag.
6      P1 (b2) reads row 1 while the scan builds that row. Row 1 is behind the pointer,
       so P1's honour bit is set.
7      P1's data comes from the bypass register: E0, flag set. The scan writes row 1 and
       ends, and the drain becomes active.
8      E2's walk has nothing to replay and ends, and the drain ends. P2 (b2) enters.
9      P1 is decided with its honour bit and is held. P2 reads row 1 with no scan and no
       drain, so its honour bit is clear.
12     P2 is decided live and is granted in cycle 13. P1 is released in cycle 14.
=====  ===================================================================================

New rule: the decision in cycle 5 honours a set flag only if the drain is active in that cycle, or if the
scan that set the packet's honour bit is still running. The honour bit itself comes only from the
pointer comparison and a bypass hit. A packet that lost its honour bit this way goes live, which is safe
because its bucket's replay has left and the hold queue is empty.

Two other forms of the rule failed on the way. An honour bit that also took the drain state at the read
gave the same trace with the drain active at P1's read. Confirming the honour bit by "a scan is running"
at the decision failed when P1's bit came from the earlier drain and a new scan had started since. A third
form, in which the drain end also waits for every lookup between its read and its decision whose flag is
set and honoured, passed on an earlier version of the model, but it needs a count across the pipeline, so
the rule above was kept.

4.11 F11: marked packet leaves at once
--------------------------------------

With a marked packet granted live as soon as no replay is pending, the checker found the case below.

====  ================================================================================
Step  Event
====  ================================================================================
1     P0 (b0) is looked up with owner E0. E2 and then E0 are marked failed. P0 reaches
      the FIFO head with its owner failed and is pushed to the hold queue.
2     E2's scan ends and the drain becomes active. E0's scan moves b0 to E1 with its
      flag set.
3     P1 (b0) is looked up and marked, with owner E1.
4     E0's scan ends, and both walks end with nothing to replay.
5     No replay is pending, so P1 leaves live to E1 while P0 is still in the hold
      queue.
====  ================================================================================

Rule kept: rule 6 as changed. A marked packet whose owner is live waits at the head until the hold queue
is empty and the last released packet has been granted.

4.12 F12: a mark that outlives its drain
----------------------------------------

With marks kept after the drain ends, the message model gives the case below.

====  ================================================================================
Step  Event
====  ================================================================================
1     P0 (b1) is looked up with owner E1. E0 is marked failed, and its scan moves b0 to
      E1 with its flag set.
2     P1 (b0) is looked up behind the scan pointer and marked, with owner E1. P0 leaves
      live to E1. P2 (b0) arrives.
3     The scan ends, E0's walk ends with nothing to replay, and the drain ends with P1
      at the FIFO head, not yet granted.
4     P2 is looked up with no drain active, so it is not marked.
5     E2 is marked failed. A replay is pending again, so P1 is pushed to the hold
      queue.
6     P2 reaches the head and leaves live to E1 ahead of P1.
====  ================================================================================

In the RTL, a marked packet may wait in the FIFO for as long as egress backpressure or a full window holds
it, so the drain can end with marked packets inside it. The pipeline model gives the same case: E1's
scan moves b1 to E2, and P1 and P2 (b1) read row 0 behind the scan pointer. P1 is decided marked in cycle
9, the cycle in which E1's walk ends, the drain ends and E0 is marked failed. P1 is pushed in cycle 10, in
which P2 is decided with no drain active. P2 is granted in cycle 16 and P1 is released in cycle 18.

New rule: a mark lapses when the drain that set it ends ("FRU specification and plan", section 5, rule
7). The mark for holding (a draining flag honoured at the lookup, or a parity mismatch while a failure is
pending or a drain is active) is kept with each FIFO entry and at the FIFO head. In the cycle in which
the drain ends, every mark already in the FIFO is cleared and no longer counts at the head, so such a
packet leaves live in its turn. A packet marked in that cycle by its own lookup keeps its mark, which was
computed with the drain ended and can only be a parity mark while a new failure is pending. A packet whose
owner is failed at the FIFO head is still pushed, or dropped if no engine is live, whatever its mark. A
drain end that waits for every marked packet to be granted also passed both models, but was not taken,
because with steady traffic to a draining bucket the drain may never end.

5. Decisions taken in the models
================================

The models needed the decisions below, where the specification left the point open or a model had to
abstract it. Each is stated so that the RTL and the testbench can follow it.

1. An engine marked failed is treated as stopped: its acknowledgments are dropped and its heartbeats
   ignored, so the model discards its pending acknowledgments at the marking. A restore stands for a
   restart of the engine, and no acknowledgment sent before it reaches the block after it.
2. A packet that must be held or dropped is pushed or dropped when its last beat reaches the FIFO head,
   because the hold entry carries the length. It still holds back the packets behind it.
3. The scaled page reserve is the pages of the largest packet (two in the model, 16 in the design), and
   the hold-queue room covers every packet between ingress and the FIFO head.
4. The head of a failed engine's window may still advance over acknowledged slots while its walk runs.
   Both orders were explored.
5. Arbitration among replay, release and live grants is left free in the message model, which covers
   the specification's fixed priority.
6. The scan uses one bypass register and writes a row before it reads the next.
7. The no-live-engine drop and the stranded mark of F7 apply to the owner as read at the FIFO head, by a
   walk or by a release.

Each counterexample above is a directed case of the testbench. The table gives the bench test that holds
each one, by its ``+test`` name. A run of ``design.json`` may chain several tests, each after both resets
(for example ``+test=failover,stale_flag,drain_end,scan_starve``). The figures below come from
``tb/run.sh`` on commit 03ef82e, which added the four new tests, at ``ENGINES`` = 28.

======  =====================================================================
Case    Bench test
======  =====================================================================
F1      ``shortage`` (page shortage; hold queue filled to over 200 entries)
F2      ``restore`` (restore during the engine's own failover)
F3      ``restore`` (packet stalled mid-way while its engine fails)
F4      ``failover`` (acknowledgments out of order before the failure)
F5      ``overlap`` (replay target fails while the first walk runs)
F6      ``overlap`` (same run; the in-flight replay is not forced)
F7      ``nolive`` (every engine failed, then a restore)
F7b     ``restore_race`` (restore of a stranded engine under its own bucket's packets)
F8      ``failover`` (lookups swept across the scan's read and write)
F9      ``stale_flag`` (lookups of a stale flagged row around the scan's read)
F10     ``drain_end`` (lookups in the last row's read-modify-write as the scan ends)
1-beat  ``scan_starve`` (back-to-back 1-beat packets through a scan and its walk)
======  =====================================================================

F12 is held by the ``mark_lapse`` test of the ``fru_lp`` bench (``lp/design.json``), added with commit
55b81ec. It fails on the RTL before that commit (``packet 41 of bucket 004 overtakes packet 42``) and
passes on it. F11 has no bench test yet.

Each new check was seen to fail on a mutated copy of the RTL without the rule it guards (copies kept
under ``build/`` only) and to pass on the RTL, with two exceptions. The check that the scan ends under
1-beat packets has not been seen to fail (section 5.4), and the two checks of ``restore_race`` failed on
the RTL itself until commit f2557f1 (section 5.1).

5.1 F7b: restore of a stranded engine
-------------------------------------

Every engine fails, and each scan finds no live engine, so every bucket stays with its failed owner.
Back-to-back 64-byte packets of bucket 5 (engine 5's own) then arrive, and engine 5 is restored. Packets
looked up before the restore are dropped and counted, and the others leave in arrival order. The test
also requires the restore to complete within 1,500 cycles, because no scan, walk, release or drain is
active. If it does not, two idle cycles are put between packets so that it can.

Both checks fail on the RTL. The restore waits for every packet in flight whose owner has failed, and
with no gap between packets there is always one, so the request stayed pending (``RESTORE still pending
1500 cycles after its write``). With the gaps, the restore completed between two packets, and the packet
whose lookup met the owner still failed, in the cycle of the restore, reached the FIFO head with its
owner live. It was held all the same, because the head holds a packet that the lookup flagged, and the
packets behind it went live (``packet 795 of bucket 005 overtakes packet 859``). This is the trace of F7b,
in which the lookup's verdict on the owner's liveness outlives the restore.

Commit f2557f1 changed the RTL. A pending restore stops ingress between packets once the failover is
quiet, and applies in a cycle with no first beat in the lookup stages and no flagged packet in flight.
Both checks pass on it (161 packets, 44 dropped before the restore, none held).

A copy of the fix without the lookup stages in its condition also passed ``restore_race``, so the test
``restore_lookup`` (chained after it) was added. It silences every engine before the heartbeat timer
starts, so that all 28 are marked failed at one interval end, then restores engine 5 with one packet of
bucket 5 taken two cycles after the RESTORE write, and requires HOLD_COUNT to stay 0 and the no-live drop
count to match the model. On the copy it fails (``HOLD_COUNT is 1 after a restore with packet 161 of
bucket 005 in the lookup stages``), and on the RTL it passes.

A sweep of 14 restores, with one packet of the bucket at another offset in each, had earlier shown held
packets on the RTL in one trial of each of two draws. The trace showed a testbench and model artefact,
not an RTL fault. A bench that stops the heartbeats part-way through an interval has the engines marked
failed in two batches 84 cycles apart, so the first batch's scans move the bucket to an engine of the
second batch, which the model, reading both batches at once, did not follow. The bench's wait for a quiet
block (``do_wait_quiet``) also skipped the packets still inside whenever engine 0 was failed, so the
counters were read while packets were held. The wait is fixed, and with it those packets left in order.
``restore_race`` still stops the heartbeats part-way through an interval, and its start cycle happens
to avoid the two batches, so a change of its timing could move its bucket during the stranding.

5.2 F9: stale flag around the scan's read
-----------------------------------------

Engine 2 fails, and its scan sets the draining flag of bucket 2 in row 0, which stays in the table after
the drain. Back-to-back 64-byte packets of bucket 2 then run from before engine 7 fails until 300 cycles
after it is seen failed. Their lookups take every other cycle, so the fresh scan of engine 7 reads row 0
in a cycle between two of them, and lookups fall just before and just after its read. None may be held
(HOLD_COUNT stays 0), and all leave in order. The RTL passed with 348 packets. A copy that takes the
comparison with the scan pointer two cycles after the table read failed (``packet 189 of bucket 002
overtakes packet 347`` and ``1 packets of bucket 002 were held for a draining flag left from an earlier
drain``).

5.3 F10: lookups as the scan ends
---------------------------------

The failing engine owns bucket 4095, in row 255, which the scan writes last. Its window is empty, so its
walk ends at once and the drain ends as early as it can. A first failure without traffic measures the
scan time (1,428 cycles from FAILED_LO to the scan bit of FAILOVER clearing). After both resets the same
failure is repeated with back-to-back 64-byte packets of bucket 4095 from 150 cycles before the scan is
expected to end until 40 cycles after it is seen to end. Lookups then fall in row 255's read-modify-write,
where the bypass gives the new owner with the flag set, and their decisions fall in the cycles in which
the scan ends and the drain begins. Every packet from the failure to the drain end must be held and leave
in order, and a packet sent after the drain end must go live. The RTL passed with 115 packets held.

A copy whose decision ignores a flag honoured through the bypass, so that only an active drain holds a
packet, failed (``packet 0 of bucket fff overtakes packet 85``). A copy without the rule of F10, in which
a set honour bit holds the packet whatever the scan and the drain do, passed. This was expected from
the RTL's timing. The walk of an empty window starts and ends, and the drain ends, no earlier than six
cycles after the scan's last write, while a packet whose lookup read the table before that write is
decided at most two cycles after it. The drain therefore cannot end between such a lookup and its
decision, this RTL never reaches the trace of F10, and its rule remains as a second guard.

5.4 Back-to-back 1-beat packets during a scan
---------------------------------------------

Engine 9 holds 12 unacknowledged packets and fails while back-to-back 1-beat packets arrive, one in 50 of
them for its own buckets. The scan must end, and then the walk, while the packets still arrive, each
within 30,000 cycles. The RTL gives the table port to a scan or walk that has waited 8 cycles by dropping
``in_ready`` for one cycle. On the RTL the scan ended 4,260 cycles and the walk 4,956 cycles after the
failure was seen, over 4,156 packets. A copy that never drops ``in_ready`` for the table failed the test,
but not at the check of the scan's end. With the RTL's assertions on, a page was taken with none
prefetched in cycle 2,014. With them off, the scan still ended (5,544 cycles after the failure was seen)
in gaps that the ingress credits left, and packets went to the wrong engine (``packet 4526 of bucket 7c3
sent to engine 18, owner 27``). The check that the scan ends has therefore not yet been seen to fail.

6. Running the models
=====================

``make model`` (``model/model.mk``) runs the four configurations of sections 2.2 and 3.2 and the fourteen
variants of section 4, and fails if a configuration reports an error or a variant does not. Each run
goes through ``model/check.sh``, which copies the model to ``build/model/``, sets its constants,
translates it with Rumur, compiles the verifier and runs it with a limit of 300 s. A missing Rumur, an
unknown constant, a compile error or a run past the limit is a failure. The last run took 3 min 50 s of
wall time on two threads. The variable ``MODEL_THREADS`` sets the thread count.
