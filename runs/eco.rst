.. ==============================================================
.. eco.rst
.. Closure of the parity ECO on the routed base database
.. ==============================================================

==================================
Closure of the parity ECO
==================================

The parity change ("FRU specification and plan", section 11) is applied by ``make eco-parity`` to the
routed base database that run ``signoff-4`` signed off (DEF of commit 78c725a). The first complete ECO
run routed clean but missed setup by 152.9 ps at SS on the router's extraction. This record takes that
miss from its causes to the run that met timing, and gives the sign-off figures of the ECO level
``fru_eco``. Figures are in ps unless named otherwise.

1. Runs
=======

Each run is the whole ECO stage at 8 threads, from the patched netlist to the GDS. Setup and hold are the
router's figures after the routed repair (its own extraction, SS for setup, FF for hold). Cells are those
of the run record (``build/eco/reports/eco_parity.rpt``).

======  =========================================================  =========  ======  =====  =======  =====
Run     Change                                                     Setup WNS  Setup   Hold   Cells    Spare
                                                                   (router)   TNS     WNS    added    cells
======  =========================================================  =========  ======  =====  =======  =====
e0      first complete run (scripts not committed)                 -152.9     -5,832  0      2,684    100
e1      parity kept per work byte; no hold repair on global        -85.9      -4,247  0      3,377    69
        routes
e2      e1, clock leaf copies for far new registers                -80.6      -4,351  0      3,196    69
e3      e2, bad entries modified first, owner decided again;       +5.1       0       +5.1   3,330    79
        base cells beside the new logic free for repair
e4      e3, clock leaf copies renamed apart from their nets        +5.1       0       +5.1   3,330    79
e5      e4, record counts renamed spare flops (same DEF)           +5.1       0       +5.1   3,330    79
e6      e5, routed repair aims 12 ps past zero                     +4.8       0       +5.1   3,336    79
e7      e6, new register and net names escaped                     +4.8       0       +5.1   3,336    79
======  =========================================================  =========  ======  =====  =======  =====

2. Causes and fixes
===================

Copied cones at global routes. The ECO copies the fan-in cone of every register, macro pin and port whose
function changed (291 to 311 ends) from the synthesized patched netlist, where it was sized for no wire.
Before repair these ends missed by 717 to 885 ps. The repair on global routes held every base cell by
dont_touch, so a base register that now also drove a parity tree (``u_failover.work_data[4]``, 115 ps of
slew into six loads) could not be sized. In e3 the base cells that share a net with a new cell are left
free; 761 cells were resized, and the repair on global routes ended at -21 ps instead of -145.

Hold padding on estimates. On global routes the SRAM inputs read 5 to 25 ps short of their 50 ps hold,
and the repair padded them with chains of three buffers, 96 to 140 ps of delay on the page-link address
(``u_pages.g_link[0].u_link.u_macro/addr_in[4]``, -73.6) and the bucket-table write data (``wd_in[120]``,
-73.5). They meet hold once extracted. From e1 the stage runs no hold repair of its own before routing,
and the setup repair's hold pass has a margin of -50 ps; the routed repair reads hold on extracted wires.

New registers on far clock leaves. A new register took the clock leaf of the nearest register of its clock.
The 16 registers that keep each work byte's parity stood 50 um east of that leaf, and the leaf's wire to
them put 70 ps on every register of the leaf, among them the match mask (launch at 425 ps, capture of the
round-robin pointer at 307). From e2 a register farther than 20 um from its leaf's buffer gets a copy of
that buffer, fed from the same net and placed among the new registers that share it (7 copies in e3).

Logic depth in the modify cycle. In the patched RTL the round-robin pointer's enable waited for the parity
of the byte picked by the match index: the byte select, an 8-input XOR and the find-first of the match
mask in series (17 stages, -152.9 in e0). e1 kept each byte's parity from the match state, which left the
find-first and a 16-input select (-80.6 in e2). e3 keeps bad entries in a mask of their own and modifies
them first, so the enable is an OR of two registered masks. As the pointer moves only for the buckets to
remap, the row written back is the one that a single pass in byte order gives. The walk's and release's
check of the owner read (an 8-input XOR ahead of the failed-engine select and the state decision, -84) now
replaces a bad owner in the decide state and decides again on the next cycle. Every bench run passes on
the RTL of e3, and the patch was rewritten with ``make eco-patch``.

3. The committed ECO
====================

The run record of e7 (``eco_parity.rpt``), the ECO of the committed scripts, gives the figures below.

==============================  =======
Figure                          Value
==============================  =======
Changed ends                    311
Cells copied from the patch     1,915
Cells added                     3,336
Cells removed                   955
Cells resized                   790
Base cells moved                1,005
Nets routed again               6,832
New registers                   64
Spare cells used                79 of 751
Clock leaf copies               7
Router violations               0
==============================  =======

By island, the spares used were 32 of 89 beside the bucket table, 44 of 352 beside the walk, 1 of 70 by the
registers and 2 of 240 east of the array. New cells by region (nearest island): 1,500 table, 1,030 walk,
726 registers, 157 east. The spares serve only where a copied gate's function and place match one, so
most new cells stand beside their logic, as DR-26 allows.

3.1 Changed base cells
----------------------

The frozen-placement exception of the configuration (``eco/frozen_except.toml``) names 1,962 base cells
under one reason. The table below gives them by cause, from the base DEF (185778315b77) and the ECO DEF
(3417366cd8c5). ``make eco-changes`` (``flow/eco_changes.py``) is the generator of the table. It reads the
two DEFs, the stage's patch of copied cones and its run record, and fails unless the totals equal the
record's 1,005 moved and 955 removed and the names equal those of the exception.

=======  ===================================================================  =====
Change   Cause                                                                Cells
=======  ===================================================================  =====
Moved    resized by a repair, and moved                                         429
Moved    same cell, shifted beside new or resized cells (within 5 um in its   572
         row)
Moved    same cell, shifted farther from any change                               3
Moved    spare flop renamed to a new register, moved by legalization              1
Removed  dead gate of a rewired end                                             941
Removed  buffer or inverter taken out by a repair                                14
Renamed  spare flop renamed to a new register, in place                           2
=======  ===================================================================  =====

The stage locks every base cell that keeps its master and place while it legalizes the new cells, so no
unchanged base cell moves there. The moves come from the repairs, which place the cells that they resize or
insert and shift the cells beside them. In the stage's log of the build of this DEF, the legalization after
the repair on global routes found nothing to move (0.0 um), and that of the routed repair moved cells by
2.3 um in all. Another 361 base cells were resized in place, which the frozen check does not count.

The 941 dead gates are those left without a load once the changed ends were rewired to the copied cones,
which the stage removes in turn. Its log gives the same count (``eco: 941 dead cells removed``), and the
generator finds the same 941 cells by repeating that step on the base netlist. The other 14 removed cells
are buffers and inverters that the repairs took out while buffering a net again, two of them spare
inverters beside the walk that had taken a new cell.

Three spare flops took the names of the new registers that they became: ``spare_walk_349`` and
``spare_walk_350`` (``u_spare.at_or_above[4]`` and ``[6]``) and ``spare_regs_65``
(``u_regs.failover_mismatch_q``). Under its new name ``spare_regs_65`` was not locked, and the legalization
of the new cells moved it by one site (0.054 um). The record counts it as moved, and the frozen check,
which compares names, counts all three as removed cells and their registers as added (section 5).

4. Trial sign-off
=================

A whole run of ``signoff/fru_eco.toml`` on a copy of e4 (``signoff-eco2``, 6 jobs) was stopped after 21
checks, once the causes of its three misses were known and fixed. It passed lock, size, placement,
structure, design, LVS, crossings, equiv, rtl, electrical, corners, grid, coverage, macros, bench and routing.
Hold at FF was +1.8 ps in mode ``func``. It missed the three items below.

==========  ===========================================================  ====================================
Check       Miss                                                         Fix, run
==========  ===========================================================  ====================================
frozen      ``spare_walk_349`` and ``spare_walk_350`` removed: two       the run record lists renamed spares
            spare flops renamed to new registers                         (e5); ``--only frozen`` then passed
parasitics  193 nets partly annotated; power and IR stopped on           names escaped (e7); read-back of the
            ``u_regs.spare_engine_q\[0\]$_DFFE_PP_:SI``                  extraction: no net partly annotated
slack       ``eg_ready`` to ``u_egress.out_read[12]`` -0.4 ps at SS,     routed repair margin 12 ps (e6)
            +7.6 ps on the router's extraction
==========  ===========================================================  ====================================

The port path's miss is a difference of 8 ps between the two extractions on one path, where the base's
worst path agreed within 0.6 ps. The ECO's routed repair therefore aims 12 ps past zero. Sign-off of the
committed ECO is the release run, section 5.

5. Release runs
===============

The first release checkout (a clean clone of f369219 with an empty build folder) ran ``make -j2 signoff``.
Its base level passed (``signoff-5``), but its ECO level, ``signoff-eco3``, stopped at timing with a
syntax error in the SPEF (STA-1670): the two spare flops renamed to new registers had their brackets
escaped twice, since the name taken from the database was escaped again. The rename was fixed (7da0218,
the DEF otherwise the same) and ``make def-names`` joined the own checks. The run of that fix in the same
checkout, ``signoff-eco4``, had passed 22 checks when the session that ran it ended, so it has no verdict.

A new clean clone of 9bccf47, with an empty build folder, then ran ``make -j2 signoff``. It rebuilt the
base from synthesis to views, then the ECO stage and its views, and ran both levels with ``--record`` and
their own checks. Both DEFs have the digests of the runs before (base 185778315b77, ECO 3417366cd8c5).
The table below gives the ECO level's run, ``signoff-eco5``, check by check, with the time from the run's
start at which each ended (4 jobs, beside the base's run for its first 8,015 s).

===========  ========  =========  ========
Check        Verdict   Items      Ended, s
===========  ========  =========  ========
lock         PASS      1 of 1     0
size         PASS      2 of 2     102
placement    PASS      4 of 4     119
structure    PASS      7 of 7     126
design       PASS      14 of 14   223
frozen       PASS      6 of 6     574
lvs          PASS      7 of 7     833
crossings    PASS      2 of 2     1,015
grid         PASS      7 of 7     1,106
equiv        PASS      6 of 6     1,536
coverage     PASS      3 of 3     4,858
electrical   PASS      13 of 13   5,294
parasitics   PASS      3 of 3     5,294
slack        PASS      36 of 36   5,301
corners      PASS      11 of 11   5,301
rtl          PASS      7 of 7     5,326
bench        PASS      16 of 16   5,900
power        PASS      4 of 4     6,325
routing      PASS      5 of 5     6,680
macros       PASS      15 of 15   6,784
ir           PASS      2 of 2     7,276
gatesim      PASS      24 of 24   8,612
exceptions   PASS      3 of 3     8,664
constrained  PASS      19 of 19   8,666
clocks       PASS      16 of 16   8,667
sdc          PASS      21 of 21   8,670
mutants      PASS      2 of 2     9,792
drc          PASS      3 of 3     9,825
goals        PASS      6 of 6     0
===========  ========  =========  ========

The verdict line was ``SIGNOFF PASS fru_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults,
record``, after 9,858 s. The base's run ``signoff-6`` gave ``SIGNOFF PASS fru: 28 passed`` after 8,015 s,
and the own checks of both levels passed. The table gives the ECO's figures from ``signoff-eco5`` beside the
base's from ``signoff-6``.

=================================  ==============  ==============
Figure                             Base            ECO
=================================  ==============  ==============
Setup, ``func``, SS / TT / FF      +9.1 / +76.2 /  +7.4 / +76.4 /
                                   +111.5          +111.3
Hold, ``func``, SS / TT / FF       +11.8 / +5.6 /  +11.5 / +6.2 /
                                   +1.5            +1.8
Setup and hold, ``shift``          +2,203.6, +1.5  +2,205.6, +1.8
Port skew, ``clk`` / ``clk_axi``   14.7 / 4.8      19.0 / 9.8
Clock slew                         23.9            30.9
Static drop, VDD / VSS, %          1.63 / 1.69     1.63 / 1.69
Power at TT, workload, mW          352.5           353.6
Placed cells                       93,171          95,552
Registers                          23,292          23,356
Wire length, mm                    1,041.4         1,111.4
Lines / branches covered, %        99.5 / 98.7     99.6 / 98.7
Mutants killed, %                  100 / 100       100 / 100
=================================  ==============  ==============

The ECO's worst setup path at SS is now ``in_valid`` to the enable of a clock-gate copy in the ingress
(``u_ingress.u_s1_gate.u_icg_copy_7``), and the ``eg_ready`` path that the routed repair aims past
reads +8.3 ps. The goals of the configuration count 2,381 placed cells and 64 registers more than the base
(limits 4,000 and 64). The sign-off command counts the change against the base DEF as 3,339 cells added,
958 removed, 790 resized, 1,004 moved and 9,305 nets rerouted, where the ECO stage's record gives 3,336,
955, 790, 1,005 and 6,832. The command compares the two DEFs, where the record counts the stage's own edits,
so the two differ slightly.

After the run a hand-off target in the same checkout ran the ECO stage again, because the ECO's stamp had
been written before the base's stamp existed. It rebuilt the same DEF and, in the own checks, a GDS with
the digest that the run had read. The stamp now waits for the base's (8249fa6).

Two directed tests were then added to the patched bench (``parity_failed_owner`` and ``parity_nolive``,
4d81957). A clean clone of that commit ran ``make signoff-eco``, which rebuilt the same parity DEF
(``signoff-eco6``, 4 jobs, alone). It ended with ``SIGNOFF PASS fru_eco: 29 passed`` after 9,708 s of
checks (9,743 s in all). Its own checks then failed at the scan chain check, because ``make signoff-eco``
had not built the base's routed netlist, which that check reads for the base chain lengths, and the ECO
stage ran again from the stamp fault above (the same DEF). The make targets now build the base's views
first (6693e2e). After ``make views`` in the same checkout, ``make eco-own-checks`` passed every own check,
the scan shift through all 32 chains included. Every figure equals that of ``signoff-eco5`` except the bench's longest
run, 117,292 cycles in place of 112,826, from ``parity_nolive``. Gate-level simulation of the new tests
passed on both netlists (gatesim 24 of 24), and coverage and mutants met their bars with them.
