.. ==============================================================
.. eco2.rst
.. Closure of the prefetch ECO on the parity database
.. ==============================================================

==================================
Closure of the prefetch ECO
==================================

The page prefetch change ("FRU specification and plan", section 13) is applied by ``make eco-prefetch`` to
the routed parity database, the DEF of release 1.0's ``fru_eco`` level. It is a metal-only change: the 14
gates of the check are spare cells of the register island, and only the nets that they touch are routed
again. This record gives the failing runs that came first, the four layout runs that led to the committed
stage, and the sign-off figures of level ``fru_eco2``. Figures are in ps unless named otherwise.

1. The fault, failing first
===========================

The patched bench runs the shortage phase at and beyond the fault point and has three new runs:
``prefetch`` (bursts of 8, 10, 11, 12, 16, 24 and 32 back-to-back 1-beat packets with the even and then the
odd pages used up, each to an engine that then fails, replays judged at the ports), ``prefetch_rate`` (the
share of cycles with a beat taken over 2,000-cycle windows at a one-parity shortage, failing below 100% for
packets of two beats and more) and ``prefetch_random`` (seeded 1- and 2-beat traffic, gapped and back to
back, with two engines failing, ``+prefetch_seed`` 1 by default). The ``shortage`` phase sends 11 packets
with the even pages used up and 10 with the odd, the shortest bursts that overran release 1.0, and 32 for
each. The three tests chain onto existing runs (``linerate,prefetch_rate``, ``overlap,parity_dr23,prefetch``
and ``restore_race,restore_lookup,prefetch_random``), since sign-off takes twelve runs at most. A page watch
(``tb/fru_page_watch.sv``) keeps its own copy of the pages prefetched and handed out. It fails a run when a
page is handed out while in use or with none prefetched, when the bitmap disagrees with its copy, and when
a search misses the lowest free page of a parity. It binds into ``fru_pages``, so only the project's own
page watch runs read it (``make eco2-watch``, ``eco2-watch-fault`` and ``eco2-watch-bad``, in CI; the
simulator commands are in ``tools/``): sign-off's bench may not reach inside the design, and a flat netlist
has no ``fru_pages``. There, and in gate-level runs, pages are judged at the ports only.

Before the fix, the runs were built by hand on the 1.0 RTL of both levels, in an open simulator, the
parity level with the patched bench and the base level with a copy of the base bench carrying the same
changes (the parity bench's table checks expect entry parity). Every one failed, at the same cycles on
both levels (``shortage`` 26753, ``prefetch`` 12556, ``prefetch_rate`` 9365, ``prefetch_random`` 2273).
``make eco2-watch-fault`` repeats the four runs for the parity level in the project's simulator, and
passes only if all four fail. Its run of commit 13c5934 gave these first failing lines:

==============================  =====================================================================
Run (1.0 RTL, parity level)     First failing lines (``make eco2-watch-fault``)
==============================  =====================================================================
``shortage``                    cycle 26753: page 227 handed out with no page prefetched, and handed
                                out twice (taken at cycle 26749 and not freed), then the ingress
                                assertion (``rtl/fru_ingress.v:191``)
``prefetch``                    cycle 12556: page 221 handed out with no page prefetched (even pages,
                                burst of 11; the bursts of 8 and 10 pass), then the assertion
``prefetch_rate``               cycle 9426: page 283 handed out with no page prefetched (mix of 1- and
                                2-beat packets), then the assertion
``prefetch_random``             cycle 2273: page 275 handed out with no page prefetched, then the
                                assertion
==============================  =====================================================================

The page numbers, and the cycle of ``prefetch_rate``, differ from the hand runs because the two
simulators draw the bench's random packets differently. With assertions off, in the hand runs, the wrong
replays show at the ports: in ``shortage`` packet 806 of bucket a47 goes to engine 10 instead of 12 at
cycle 28687 and is replayed although not owed, and packet 802 is never replayed; ``prefetch`` gives the
same for packets 781 and 777, and ``prefetch_random`` replays packet 607 with the keep of another packet.
``prefetch_rate`` replays nothing, and there only the watch fails it. In ``make eco2-watch-fault`` the
``prefetch`` run reports the same two packets at the ports after the assertion.

With the fix the 12 runs of the bench pass, with the watch (``make eco2-watch``, 12 of 12) and in
sign-off's bench. ``prefetch_rate`` measured the shares below in ``make eco2-watch`` (even pages used up,
then odd):

==========================  ==========================
Packets                     Share of cycles with a beat
==========================  ==========================
64 and 129 bytes            100.0%
65 to 2,048 bytes, mixed    100.0%
4 to 64 bytes (1 or 2)      76.2% and 77.1%
4 to 32 bytes (1 beat)      50.0%
==========================  ==========================

Bursts of 1-beat packets are taken one a cycle for the first nine or so, then one every second cycle (32
packets in 54 or 55 cycles). The three page mutants of "Closure of the frozen FRU", section 6 (two search
nodes in ``rtl/fru_find_first.v`` line 46 and bitmap bit 254), made by hand in copies of the fixed RTL,
fail all four page runs through the watch in the hand runs (for example "search found odd page 217, the
lowest free odd page was 213"). ``make eco2-watch-bad`` keeps one such change as the watch's bad input:
search nodes that prefer the upper half fail ``workload`` at cycle 12 ("search found page 510, the lowest
free page was 0"). With the watch left out, as in sign-off's bench and on a netlist, all three pass: with the
prefetch kept from running dry they only change which free page is taken, or leak one page within the
credit, which the ports cannot see. Sign-off's mutant draw therefore cannot catch them if it draws them;
this is a weakness of the bench, listed in the README. Gate-level runs of the
new tests and ``ENGINES`` other than 28 were not run by hand; ``prefetch_random`` needs 12 engines or more.

2. Layout runs
==============

Each run is the whole stage at 8 threads on the parity database, from the synthesized patch to the GDS.
Setup is the router's figure at SS on its own extraction, for the path through the new gates into the
``in_ready`` register and for the whole block. The block's worst path in every run is an egress port path
that the ECO does not touch (``eg_ready`` to ``u_egress.out_read[4]``), which this extraction reads at
-5.4 and sign-off at +7.4 on the parity database. Runs p1 to p3 used patch variants that were not
committed. Every run added, removed, moved and resized no cell.

======  ===============================================================  =====  ========  ========  ======
Run     Patch                                                            Gates  Spares    New path  Block
                                                                                outside   setup     setup
                                                                                the       (router)  WNS
                                                                                island
======  ===============================================================  =====  ========  ========  ======
p1      synthesized for area onto NAND2, NOR2, AO22, OA21 and inverters  31     1         -802.4    -802.4
p2      synthesized for delay against a budget (``page_check_eco.sdc``)  32     1         -623.7    -623.7
p3      p2 without OA21, so that the register island holds every gate    35     0         -26.4     -26.4
p4      the check counts supply against demand and reads ``low_valid``   14     0         +114.1    -5.4
        for the search flag
======  ===============================================================  =====  ========  ========  ======

3. Causes and fixes
===================

Weak spares on long wires. The island beside the register block is the only one with free spares within
reach: it stands about 100 um east of the page registers (``u_pages.prefetch_count``, ``low_valid``,
``high_valid``) and 50 um east of the ingress registers and of the ``pages_room`` load. The other islands
are 80 um and more from either group, and the table island's free cells stand 150 um from the island at
the registers. In p1 the greedy choice put one OA21 there, because the register island holds only six, and
the path went out and back over 300 um of wire through x1 gates (spare_table_66, 218 ps). p2 timed the
patch against a budget for the wires, which shortened the logic but still asked for seven OA21. From p3 the
patch may use only the masters of which the register island holds enough (NAND2, NOR2, AO22, inverters),
and every gate stands in that island. The path then missed by 26.4: the register's inverted output into
100 um of wire (185 ps from the clock pin) and nine gates in the island.

Logic depth. The first form of the check summed the prefetch count, the pages loading and a searching flag,
subtracted the take of the cycle and compared with the take that ``in_ready`` may admit: a 4-bit sum and
compare, nine gates deep. In p4 it compares supply (held, loading, plus one if a search starts) with
demand (the take of the cycle plus the admitted take), and reads ``low_valid`` for the flag that holds
off a search, which equals ``found_pending`` because both are registered from the search. Supply is then
never below 1, and synthesis reduces the check to 14 gates, five deep. The new path arrives at 806.6 ps
against 920.7 required.

4. The committed ECO
====================

The run record of p4 (``build/eco2/reports/eco_prefetch.rpt``), the ECO of the committed scripts, gives
the figures below.

=====================================  ======
Figure                                 Value
=====================================  ======
Patch gates (5 NAND2, 4 NOR2, 2 AO22,  14
3 inverters)
Spare cells used, register island      14 of 69
Spare cells used, other islands        0
Cells added, removed, moved, resized   0
Loads moved to the new room net        1
Nets routed again                      27
Other nets with changed wires          0
Router violations                      0
=====================================  ======

The 27 nets are the outputs of the 12 registers that the gates read, the register island's tie net (29
inputs freed), the new room net and 13 nets between the gates. The ``pages_room`` register's output is one
of the 12: it now feeds the check and its scan load only. ``low_valid`` is read by the RTL but drops out
in synthesis, because supply reaches two and three pages under the same conditions with or without a page
loading (two: a page held, or a second page loading; three: two held, or one held and a second loading).

``make eco2-changes`` reads the change from the two DEFs in full, fill and taps included
(``build/eco2/reports/eco_prefetch_changes.rpt``, on the DEF of the release run of section 5): 230,990
components on both sides, none added, removed, moved, turned or given another master, supply nets
unchanged, and 27 nets changed, exactly the stage's list: 14 new and 13 with other connections and wires.
The layers touched, counted by nets, are M1 (pin access) 27, M2 27, M3 25, M4 16, M5 13, M6 12 and M7 8.
Each register output now climbs to M5 to M7 for the 50 to 100 um to the island, where all but one ran on
M5 or below before; the room net runs on M2 to M7, and the 13 nets between the gates stay on M2 to M4. With one filler
moved by 1 nm in a copy of the DEF the check fails (``make eco2-changes-bad``).

5. Sign-off
===========

Level ``fru_eco2`` is configured by ``signoff/fru_eco2.toml``: the locked limits, the design file of the
patched sources (``eco/prefetch.json``), a ``[frozen]`` table against the parity database's DEF that keeps
ports, pins, pin order, outline, placement and base layers with no exception, and two goals set from the
plan before any run (cells added and registers added against the parity database's 95,552 and 23,356, at
most 0 each). The runs below were made; only the last is the release run.

================  ==================================  ================================================
Run               What ran                            Result
================  ==================================  ================================================
signoff-eco2-0    the whole command, without          29 passed; ``record`` failed, since the run had
                  ``--record``, on the working tree   no ``--record``
                  of c6c3feb, 6 jobs, 6,814 s
(first start of   ``make signoff-eco2`` on a clean    stopped by hand: sign-off's bench takes twelve
signoff-eco2-1)   clone of an earlier commit          runs at most and may not reach inside the design,
                                                      and the bench had 15 runs and a ``bind``. The
                                                      new tests were chained onto existing runs and the
                                                      watch moved to a file of its own (8c99ac0).
(second start)    the same on a clean clone of        cut off with the machine before it ended; no
                  8c99ac0                             figure came from it
signoff-eco2-1    ``make -j2 signoff-eco2``           SIGNOFF PASS fru_eco2: 29 passed; not
                  ``SIGNOFF_JOBS=12 THREADS=8`` on a  applicable: antenna, rebuilt, levels, faults,
                  clean clone of 8c99ac0 with an      record ("17 figures were written to
                  empty build folder and an empty     runs/signoff.csv, not compared"). Every own
                  ``HOME``: the base, the parity ECO  check passed.
                  and the prefetch ECO rebuilt, then
                  sign-off with ``--record`` and the
                  own checks; 4,778 s in all,
                  sign-off 4,336 s
================  ==================================  ================================================

In ``signoff-eco2-1`` the base and parity DEFs had their 1.0 digests (185778315b77 and 3417366cd8c5) and
the prefetch DEF the digest of the committed stage (1cf8e6f40a74). Its figures against the parity
database's release run are these (SS 0.63 V 100 C for setup, FF for the hold figure of the table):

==================================  ============================  ============================
Figure                              Parity database               Prefetch database
                                    (``signoff-eco5``)            (``signoff-eco2-1``)
==================================  ============================  ============================
Setup, ``func``, SS / TT / FF       +7.4 / +76.4 / +111.3         +1.0 / +75.4 / +111.3
Worst setup path at SS              ``in_valid`` to the ingress   ``u_ingress.s1_valid`` to
                                    clock gate                    ``u_pages.free_count[9]``
Hold, ``func``, SS / TT / FF        +11.5 / +6.2 / +1.8           +11.3 / +6.1 / +1.8
Setup, ``shift``, SS                +2,205.6                      +2,205.6
Frozen: ports, pins, pin order,     against the base DEF          0 changes each, against the
outline, placement, base layers                                   parity DEF
Cells added, moved, removed,        3,336 / 1,005 / 955 / 790     0 / 0 / 0 / 0
resized
Nets routed again                   (ECO record)                  27
Placed cells, registers             95,552, 23,356                95,552, 23,356
Synthesized cells                   76,640                        76,955 (the whole patched RTL)
IR drop VDD / VSS                   11.4 mV / 11.8 mV             11.41 mV (1.63%) / 11.85 mV
                                                                  (1.69%)
Power (workload, TT)                353.6 mW                      353.6 mW, 306.1 mW of it in
                                                                  the macros
Port skew ``clk`` / ``clk_axi``     19.0 / 9.8 ps                 18.9 / 9.8 ps; clock slew 30.9
Lines, branches                     99.6%, 98.7%                  99.55%, 98.90%
Mutants, all / control              100% / 100%                   93.3% (28 of 30) / 85% (17 of
                                                                  20, one set aside)
Bench                               12 runs                       12 runs, 24 of 24 gate-level
                                                                  runs; longest 145,776 cycles
==================================  ============================  ============================

The setup margin of +1.0 ps at SS is on a path that the ECO touched only by load: the check reads the
inverted output of ``u_ingress.s1_valid`` 50 um away, and that output also starts the page count's path
(+25.0 ps on the parity database). No repair was allowed, since a resized or moved cell would break the
metal-only rule, and the margin is positive at every corner.

The own checks of ``make eco2-own-checks`` passed in that run: the scan shift through all 32 chains of 727
to 750 flops (23,356 scan flops, 47 spare flops outside the chains), the four-state reset check, the SLVT
share (11.10% of 95,552 cells, limit 35%), the floorplan and chain check on the final layout, the proof of
the routed netlist against the synthesized one and of that against the RTL of both patches
(``make equiv-route``, EQUIVALENT twice), the M4 spacing and the escaped names.

Mutants. Sign-off's draw left five survivors. The page watch runs (section 1) kill four of them by hand,
with the mutant forced or written into a copy of the fixed RTL: the odd search node
``u_odd_first.g_depth[6].g_node[26].right_valid`` stuck at 0 ("search found odd page 217, the lowest free
odd page was 213"), the even node ``u_even_first.g_depth[4].g_node[9]`` ("search found page 320, the
lowest free page was 304"), ``odd_found`` inverted in ``high_found`` ("search found 1 pages, the bitmap
held free pages of both parities") and bitmap bit 254's free term stuck at 0 ("bitmap marks page 254 in
use, but it is neither prefetched nor handed out"). At the ports, with the prefetch kept from running dry,
none of them shows. The fifth, ``prefetch_low`` stuck at 1 in the supply sum of ``fru_page_check.v`` line
25, passes all 12 runs even with the page check watch (``tb/fru_room_watch.sv``), which holds
``start_room`` to the rule of the specification at every cycle: the mutant differs from the rule only when
no page is loading and the demand equals the pages held plus one, and no run reaches that state with room
in the bitmap. A proof of the mutant against the fixed RTL (the synthesized mutant against a reference of
the fixed RTL, the settings of ``make equiv``, by hand) ended undecided after 776 s (exit 2, "no relation
between the registers was found"), so whether the state can be reached is open. Both are listed in the
README. The set-aside mutant is sign-off's own call (a retention bank's store enable).

Router and sign-off. The stage reads its own extraction back before its summary, and reads setup at SS
-5.4 ps (34.2 ps in all): -5.4 ps on ``u_egress.out_read[4]`` from ``eg_ready``, a path that the ECO does
not touch, and -2.1 ps at ``u_pages.free_count[9]``. ``make eco2-start-timing`` reads the parity database
the same way and gets -5.4 ps (31.9 ps in all) on the same egress path, so the ECO adds 2.3 ps of the
total. The parity stage's own summary, like the base's, is written after its last extraction but without
reading it back; by the router's message LPN-0014 the timer then keeps the parasitics it held before,
those of the routed repair, whose extractions have no coupling capacitance (0 coupling elements in their
log lines). The parity ECO's +4.8 ps (run ``e7``) is such a figure, and so the route gates of the base and
parity levels judge timing without coupling. Sign-off, with its own extraction, reads +1.0 ps worst at SS. The miss of the router's
extraction is the own pending row ``routed_slack``, which the prefetch level's route gate reads.

After 8c99ac0. The later commits change the page watch files of the patched bench (not read by sign-off),
make targets, CI, own checks and documents. Rebuilt from the files of 4b7fc5b, the prefetch DEF (1cf8e6f40a74),
netlist, LEF, the SS and FF Liberty views and the functional SDC have the digests of the release run's,
and its GDS differs only in the dates of its header records.

6. The base and parity levels in release 1.1
============================================

Release 1.1 cites the sign-off of the base and parity levels from their release 1.0 runs, ``signoff-6``
(commit 9bccf47) and ``signoff-eco6`` (commit 4d81957), since what those runs judged is byte for byte the
same. In the build of ``signoff-eco2-1`` (a clean clone of 8c99ac0 with an empty build folder) the files
below had the digests of those runs, and a later build in this checkout gave the same DEFs and
synthesized netlists.

=================================  ====================  ====================
File (sha256, first 12)            ``fru``               ``fru_eco``
=================================  ====================  ====================
Final DEF                          185778315b77          3417366cd8c5
Final netlist                      3810404d3e31          c7aad3b4dd26
Synthesized netlist                f5bd8c045de7          522ddd3eb63b
=================================  ====================  ====================

``git diff 4d81957`` shows no change to ``rtl/``, ``tb/``, ``constraints/``, ``design.json``,
``eco/design.json``, ``eco/parity.patch``, ``eco/frozen_except.toml``, ``signoff/fru.toml``,
``signoff/fru_eco.toml`` or the locked limits, so the benches and configurations of both levels are those
of the two runs. ``signoff/pending`` gained one own row, ``routed_slack``, which names no sign-off check
and which sign-off does not read as an item of either level.

A whole ``make -j3 signoff`` of the three levels was started on a clean clone of 4201e5a and stopped by
hand after 75 minutes, with the three runs at their gate-level simulations, to free the machine for the
CI trial; its partial results are not used. Every check that had ended by then had passed.
