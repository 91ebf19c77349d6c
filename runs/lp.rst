.. ==============================================================
.. lp.rst
.. Closure of the derivative with gated SRAM clocks
.. ==============================================================

==========================================
Closure of the gated-clock derivative
==========================================

Level ``fru_lp`` is the prefetch level's function with a clock gate in front of 39 of the 40 SRAMs ("FRU
specification and plan", section 14), implemented again from synthesis at the frozen floorplan: the same
outline, pins, macro placement, grid, spare islands and 32 scan chains. ``make lp-layout`` runs the base's
stages in ``build/lp`` on the RTL of both patches and ``lp/macro_clocks.patch``, with the settings of
``flow/fru/level_lp.tcl``. This record gives the layout runs, the gap between the router's extraction and
sign-off's, the release run and the figures against the prefetch level. Figures are in ps at SS unless named
otherwise.

1. Function first
=================

The bench of the prefetch level, unchanged (its files are those of ``eco/prefetch.json``), ran on the
derivative's RTL before any layout: its 12 runs with the page watch and the page check watch in the
project's simulator passed (``make lp-watch``, 12 of 12), and sign-off's function checks (run
``lp-function`` of d658b6d: lock, design, bench 12 of 12, coverage and mutants) passed with the prefetch
level's five survivors. The same runs are part of the release run (section 4).

2. Layout runs
==============

Seven layout runs led to the committed settings. From ``l2`` on, each was judged as the route gate now judges
it: on the router's extraction read back with coupling, in one session a corner, with the constraints read
again on the routed parasitics (section 3). The table gives setup at SS on that reading, and on sign-off's
slack check where one was run (``--only slack``).

=====  ====================================================  ==========  ==========  ===================
Run    Settings                                              Router      Sign-off    Worst end
=====  ====================================================  ==========  ==========  ===================
l1     the base's settings                                   -8.5        -10.4       ``in_valid`` to the
                                                                                     ingress gate copies
l2     l1, tuple-gate copies for 12 registers, port          -7.3        not run     ``in_valid`` to
       budgets read again before the routed repair                                   ``in_ready``
l3     l2, synthesis with 80 ps more input delay on          -37.8       not run     ``eg_ready`` to the
       ``in_valid`` and ``in_last``                          (stage)                 head gate copies
l4     l2, setup repair free to swap pins and rebuild        +6.1        +15.0       ``eg_data[113]``
       cones                                                                          output
l5     l4, pins copied from the base's floorplan             -8.7        not run     ``eg_keep[23]``
                                                                                     output
l6     l5, routed repair on exact extraction, aiming         +7.0        failed      ``eg_keep[19]``
       20 ps above zero                                                  electrical  output
l7     l6, scan enable buffers kept from setup repair        +17.6       see 4       ``eg_keep[23]``
                                                                                     output
=====  ====================================================  ==========  ==========  ===================

In ``l1`` the sign-off slack check missed at 18 end points by 96.7 ps in all, every one an enable of an
ingress clock gate copy or ``in_ready``. The stage's own summary read -4.8 ps, the two-corner read-back
-14.3 ps. The copies of the ``s1`` and tuple gates are leaves of the register tree, so they are clocked 40
to 80 ps ahead of the registers behind them and of the mean arrival that the input budgets count from.
``in_valid`` reached them through the input buffer, two AND gates in series (``in_valid && in_ready``, then
``&& !dropping``) and a repeater chain, about 187 ps against about 169 ps in the prefetch level, whose
ingress logic comes from the base's synthesis.

In ``l2`` the tuple gate's 104 registers are split into 16 copies of 6 or 7 instead of 4 of 26, which gained
about 5 ps on their enables, and the routed repair reads the constraints again on the routed extraction
before it starts. It then saw the misses that sign-off sees, but closed none of them. A further round of
routed repair on ``l2``, at a higher price of area for time, was taken back by the tool for too little
gain. The worst end moved to ``in_ready``, whose next value takes ``in_valid`` through the same two ANDs
and the start logic of the page check.

``l3`` tried to have synthesis build the ``in_valid`` cones for their real budget, with 80 ps more input
delay on ``in_valid`` and ``in_last`` in a constraint file read by synthesis alone. The ingress ends met,
but the new netlist's tree came out 27 ps longer (mean latency 372 against 345 ps), and the egress gate
enables from ``eg_ready`` and the ``eg_data`` outputs missed by up to 37.8 ps at the routed stage. The
change was dropped.

``l4`` keeps ``l2`` and lets setup repair before routing swap pins and rebuild cones
(``repair_keep_logic 0``). The placed and tree stages then ended with setup met. The repair rebuilt the
cones that ``in_valid`` enters, and in the routed layout ``in_valid`` reaches ``in_ready`` with +67.7 ps and
the ``s1`` gate copies with +31.6 ps. Sign-off's slack and clocks checks passed on it (run ``lpc-timing``:
setup +15.0 ps at SS, hold +4.5 ps at FF, clocks 16 of 16). Rebuilt cones cost the equivalence proof its
pairing by name: with registers paired, the proof of the routed against the synthesized netlist ended
undecided (exit 2) on the 45 copies of clock gates, whose enables are now rebuilt cones. The derivative's
own check proves it with registers matched by behaviour (exit 0 after 117 s), and rejects a copy with one
gate changed (``make lp-equiv-route-bad``, exit 2).

The first release run of ``l4`` (``signoff-lp-0``, commit 0bf1be0) failed sign-off's frozen check after
273 s: 849 pins had moved and 112 stood in another order than in the prefetch database. The floorplan had
placed the pins anew for the derivative's netlist, under the same edge and group constraints as the base.
The run was stopped. From ``l5`` on, the floorplan copies every signal pin's shape from the base's
floorplan DEF (``PIN_SOURCE``, ``flow/fru/pins_copy.tcl``), and the two DEFs' pin sections are identical.

With the base's pins, ``l5`` missed setup at the ``eg_keep`` outputs by up to 8.7 ps on the read-back,
while the routed repair's own timing read them met. The repair's extraction prices most nets by estimate
(about 5,300 of 98,000 exactly, no coupling capacitors). Priced exactly (``routed_extract_args -exact``),
the repair still read their required time up to 22 ps later than the read-back: 629.99 against 607.93 ps
at ``eg_keep[26]``, with the same arrival (608.77 ps) in both, and left them 5.7 ps short. A repair aiming
15 ps above zero left
``eg_keep[26]`` at -0.7 ps on the read-back, while sign-off's slack check of that layout read +21.0 ps
worst. ``l6`` aims 20 ps above zero (``routed_setup_margin 20``) and meets setup with +7.0 ps at
``eg_keep[19]`` and hold at FF on the read-back. Its DEF is 32739533d98b.

The release run of ``l6`` (``signoff-lp-1``, commit 57b7030) passed frozen, LVS, equivalence, crossings,
parasitics, corners, slack, coverage, grid and rtl, and failed the electrical check at SS in both modes:
five pins of one scan enable branch (53 SE pins and three buffers on the net of ``rebuffer481``) had 322.7 to
324.3 ps of slew against the 320 ps limit. It was stopped. The branch's driver was a BUFx12f after the tree
stage in every level, and the derivative's setup repair at global routing, free to resize any cell, had
made it a BUFx4. The flow's mode holds ``scan_en`` at 0, and the router's timing of that net read 158 ps
at those pins, so no repair saw the miss. From ``l7`` on, a level with ``repair_keep_logic 0`` marks the
scan enable's buffers do-not-touch before that repair (``flow/fru/route.tcl``); the driver stays a
BUFx12f. ``l7`` meets setup with +17.6 ps at ``eg_keep[23]`` and hold at FF on the read-back, and its DEF
is d01984010e30.

3. Router's extraction against sign-off's
=========================================

The release 1.1 review found up to 12 ps between the router's extraction read back with coupling and
sign-off on the parity database's egress path, ``eg_ready`` to ``u_egress.out_read[4]`` (-5.4 against
+7.4). ``make extraction-gap GAP_LEVEL=eco`` times that path on the parity database with the slow corner
alone, three ways:

==================================================  ============================  ======
Parasitics and constraints                          Launch reference latency      Slack
==================================================  ============================  ======
router's extraction, constraints as opened          352.78                        +11.45
router's extraction, constraints read again         359.60                        +4.63
sign-off's extraction, constraints read again       356.70                        +7.70
==================================================  ============================  ======

Sign-off itself reads +7.4 on that path. The earlier -5.4 came from a session with SS and FF loaded, whose
constraints were read when the database was opened. Most of the gap is therefore not in the parasitics but in
the register that the port budgets count from. The constraints name it when they are read
(``at_mean_arrival``: the register nearest the mean clock arrival at every corner loaded), so a session
that reads them on the stage's stale parasitics, or with two corners, counts from another register than
sign-off does, one corner a run on its own extraction. On this path that moved the launch by up to 7 ps.

With the constraints read again on each extraction, 3.1 ps remain, and they are in the parasitics. Net by
net on the path, the router's extraction gives 3 to 11% more total capacitance on the nine longer nets and
25 and 38% more on two short ones, less of it as coupling, and 1 to 2% less resistance than sign-off's. Over the whole parity database it gives 199.3 pF of net
capacitance against sign-off's 184.2 pF (8% more), 66.9 against 99.5 pF of coupling, and 39.75 against
40.43 Mohm of resistance. Sign-off sets the cut layers' resistances before it extracts (17.2 ohm on V1 to
V3, 11.8 on V4 and V5, 8.2 on V6 and V7, the kit's RC settings), and the technology LEF gives them none,
which fits the router's 1.7% less resistance in all. The greater capacitance outweighs it, so the router's
reading is the slower one: here it costs 2.9 ps of the reference register's clock latency and 0.2 ps net on
the data and capture paths. The routed repair extracts a third way, without coupling and with most nets
estimated (its log: 0 coupling capacitors, about 5,300 of 98,000 nets priced exactly), and the stage
summaries of the base and parity levels are read on that extraction.

The derivative's route gate (``make lp-route-gate``) therefore reads the last extraction back with
coupling, one corner a session (setup at SS, hold at FF), with the constraints read again on it, and its
routed repair reads the constraints again before it starts (``routed_budgets_on_extraction``). The three
released levels and their flow runs are not changed.

On the worst end of layout ``l6`` at the route gate, ``u_egress.out_read[17]`` to the output
``eg_keep[19]``, ``make extraction-gap`` (run at 57b7030, with sign-off's extraction from a run of its
parasitics check alone) gives:

==================================================  ==========  =========  ========  ======
Parasitics and constraints                          Launch      Capture    Credit    Slack
                                                    latency     latency    (CRPR)
==================================================  ==========  =========  ========  ======
router's extraction, constraints as opened          393.08      306.83     14.81     +10.14
router's extraction, constraints read again         393.08      303.67     14.81     +6.98
sign-off's extraction, constraints read again       388.89      300.80     20.74     +16.63
==================================================  ==========  =========  ========  ======

The two extractions differ by 9.7 ps here, with the router's the slower: 4.2 ps of launch clock latency,
2.4 ps on the data path, and 3.1 ps at the capture side, where the router's longer tree leaves a smaller
credit for the clock path shared with the reference register. Over the whole database the router's
extraction gives 187.9 pF of net capacitance against 173.2 pF (8.5% more), 61.1 against 91.3 pF of
coupling, and 38.49 against 39.15 Mohm; on each net of the path it gives 3 to 19% more total capacitance.
The route gate thus reads at most about 10 ps below sign-off on the paths measured, the parity egress path
by 3.1 ps and this one by 9.7 ps, and the cause is the router's greater net capacitance, in clock and data
nets alike.

4. Release run
==============

4.1 Run
-------

Run ``signoff-lp-3`` is ``make -j2 signoff SIGNOFF_LEVELS=fru_lp THREADS=8`` on a clean clone of 6ce6eec,
with an empty build folder and an empty ``HOME``, alone on the machine (15 cores, 47 GB). It rebuilt the
base, parity and prefetch databases and the derivative from the committed files, then ran the sign-off
command with ``--record`` and every own check on ``fru_lp``. It rebuilt the base, parity and prefetch DEFs with the digests of their
release runs (section 4.2) and the derivative with DEF d01984010e30, that of layout ``l7``. The verdict is
``SIGNOFF PASS fru_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``, with both
goals met (``power_mw`` 206.0 against at most 227, ``ir_drop_mv`` 8.23 against at most 11.67), and every
own check passed: the scan shift through 32 chains of 729 or 730 flops (23,356 scan flops), the reset
check, the SLVT share (8.77% of 96,243 cells), the floorplan check of the final DEF, the proof of the
synthesized netlist against the RTL (exit 0 after 32 s) and of the routed netlist against the synthesized
one with registers matched by behaviour (exit 0 after 215 s), the M4 spacing and the DEF names. The whole
``make`` took 12,937 s; the sign-off command 11,765 s with a peak of 26.0 GB, and the own checks 358 s with
a peak of 1.0 GB (``build/signoff/fru_lp.memory``). For its first 106 minutes a trial of CI ran beside it
on the same machine, so its wall time is longer than the command alone takes.

Run ``signoff-lp-2``, the same command on a clean clone of cd3d6c6 (the layout of ``l7``, built with the
same DEF d01984010e30), was ended by a shutdown of the machine about 110 minutes into its sign-off. By then
26 checks had passed (lock, size, placement, structure, grid, design, frozen, lvs, crossings, equiv,
electrical, parasitics, slack, corners, coverage, routing, macros, bench, power, rtl, exceptions, clocks,
constrained, sdc, gatesim 24 of 24, ir), and drc, mutants, goals and record had not ended. Its results were
lost with the machine and are not used; the commit after cd3d6c6 changes documents only.

4.2 The three released levels
-----------------------------

Release 1.2 cites the base, parity and prefetch levels from ``signoff-6`` (commit 9bccf47),
``signoff-eco6`` (commit 4d81957) and ``signoff-eco2-1`` (commit 8c99ac0). In the build of ``signoff-lp-3``
the files that sign-off reads of those levels had these digests:

=================================  ==============  ==============  ==============
File (sha256, first 12)            ``fru``         ``fru_eco``     ``fru_eco2``
=================================  ==============  ==============  ==============
Final DEF                          185778315b77    3417366cd8c5    1cf8e6f40a74
Synthesized netlist                f5bd8c045de7    522ddd3eb63b    cfcd25c7906b
=================================  ==============  ==============  ==============

The DEFs and the base and parity synthesized netlists are those of the release runs (section 6 of
"Closure of the prefetch ECO" gives the latter two); the prefetch level's synthesized netlist
is the one that its RTL, unchanged since 8c99ac0, gives in the rebuild, and it was not recorded in 1.1.
``git diff`` from 8c99ac0 to the release commit shows no change to ``rtl/``, ``tb/``, ``constraints/``,
``design.json``, ``eco/design.json``, ``eco/prefetch.json``, ``eco/parity.patch``,
``eco/frozen_except.toml``, the three levels' configurations or the locked limits. ``eco/prefetch.patch``
changed after 8c99ac0 only in the watch files of the patched bench (``tb/bench.f``,
``tb/fru_page_watch.sv``, ``tb/fru_room_watch.sv``), which sign-off does not read; its bench files
(``fru_ref_pkg.sv``, ``fru_tb.sv``) and its RTL hunks are unchanged. Since release 1.1 ``tb/`` and both
patches stand in the lock. The flow scripts changed in this release (level settings, pin copy, the route
gate's read-back and the scan enable's buffers), and the three DEFs above show that they rebuild the
released layouts unchanged.

4.3 Against the prefetch level
------------------------------

Figures of ``fru_eco2`` are from ``signoff-eco2-1`` and those of ``fru_lp`` from ``signoff-lp-3``, each
from sign-off's report unless the row names another source.

=========================================  ==============================  ==============================
Figure                                     ``fru_eco2``                    ``fru_lp``
=========================================  ==============================  ==============================
Power, workload at TT                      353.6 mW                        206.0 mW
SRAMs, 32 of 256x64 (Liberty + stated)     251.4 mW                        132.0 mW (20.0 + 112.0)
SRAMs, 7 of 256x32                         44.4 mW                         17.1 mW (3.1 + 14.0)
SRAM, 1 of 256x128 (not gated)             10.4 mW                         10.3 mW (4.3 + 6.0)
Cells                                      47.5 mW                         46.6 mW
Clock tree (sign-off's clock power)        11.05 mW                        10.16 mW
Static drop VDD / VSS, share 11.67 mV      11.41 / 11.85 mV                8.23 / 8.21 mV
Setup slack SS / TT / FF (``func``)        +1.0 / +75.4 / +111.3 ps        +19.5 / +89.3 / +127.2 ps
Hold slack SS / TT / FF (``func``)         +11.3 / +6.1 / +1.8 ps          +10.4 / +9.6 / +3.7 ps
Port skew ``clk`` / ``clk_axi`` at SS      18.9 / 9.8 ps                   31.7 / 1.6 ps
Clock slew at TT                           30.9 ps                         25.0 ps
SRAM clocks after the registers' mean, SS  9.2 to 63.3 ps, mean 28.8       12.8 to 90.1 ps, mean 39.9
Clock gates                                303                             354 (39 at SRAMs, 12 more
                                                                           tuple-gate copies)
Hold buffers (``make hold-ends``)          6,189                           7,436
of them padding SRAM inputs                1,658 at 1,497 pins             2,824 at 1,622 pins
Placed cells                               95,552                          96,243
Synthesized cells                          76,955                          77,254
Registers                                  23,356                          23,356
=========================================  ==============================  ==============================

The SRAM rows of ``fru_lp`` are the power check's instance figures summed by macro kind
(``build/signoff/fru_lp/power/instances.tsv``) plus the limits' stated power per macro; the 39 gates draw
0.05 mW. The SRAM clock arrivals come from ``make clock-arrivals`` (``ARR_LEVEL=eco2`` and ``lp``) on the
two routed databases with sign-off's SS extraction; the hold buffers from ``make hold-ends``, which counts a
buffer under an SRAM input when its chain of buffers and inverters reaches one. ``fru_eco2``'s rows come
from ``signoff-eco2-1`` and the integration notes' section 10.3, its clock gates from its netlist.

4.4 Plan against run
--------------------

=========================================  ==============================  ==============================
Figure                                     Plan (section 14)               Run ``signoff-lp-3``
=========================================  ==============================  ==============================
Power                                      206.2 mW                        206.0 mW
SRAMs' Liberty power                       26.7 mW                         27.4 mW
Cells                                      47.5 mW (unchanged)             46.6 mW
Static drop VDD / VSS                      6.65 / 6.91 mV (scaled; not a   8.23 / 8.21 mV
                                           bound: about 7.8 on VSS with
                                           30% of it from cells)
Gated SRAMs' clock, later than before      about 22 ps (the gate)          -34.7 to +52.9 ps, mean
                                                                           +9.3 ps (trees built anew)
SRAM inputs needing a hold buffer          60 to 370 more                  125 more pins, 1,166 more
                                                                           buffers
Port skew                                  unchanged (register trees)      18.9 to 31.7 ps for ``clk``
=========================================  ==============================  ==============================

Power matches the plan: the macros' Liberty power is 0.7 mW above it (the data pins, which the plan left
out) and the cells 0.9 mW below. The drop is 8.2 mV on both rails, above the scaled 6.9 mV and near the
plan's 7.8 mV with cells counted, since the worst nodes now lie under clock buffers in the pin channel of
the retention array, whose current the gating does not cut. Both stay 3.4 mV inside the share.

Macro by macro, the gated SRAMs' clocks moved by -34.7 to +52.9 ps, +9.3 ps on average, against the
plan's 22 ps. The register trees were built anew from the new netlist, so these figures hold the new
trees' differences as well as the gates', and the run does not separate the two. The change is not even:
eight retention slices (slices 0 and 1 of banks 0 to 5), whose nearest register leaves arrive late in both
levels, are clocked 68 to 90 ps after the registers' mean, against up to 63 ps before, and five of them
moved by 39 to 53 ps. Their inputs needed more padding per pin than the plan's 12 ps at FF: 125 more pins
were padded, inside the plan's range, but with 1,166 more buffers. Hanging those gates on a net nearer the
root may cut that padding; it was not tried in this release.

The port skew of ``clk`` rose from 18.9 to 31.7 ps at SS, within 0.3 ps of the limit of 32 ps, though the
plan expected it unchanged. The port registers' trees were built again from synthesis with the rest of the
design, and the latest, ``u_egress.out_read[17]``, is clocked 31.7 ps after the mean. The gates do not
drive port registers; the figure belongs to the new tree, and it is the thinnest margin of the level.

5. Release 1.3
==============

Release 1.3 changes ``fru_lp`` alone, through ``lp/throughput.patch`` and ``lp/engines.patch`` on top of
the gated-clock patch, ``constraints/fru_lp_func.sdc`` and the level's settings. This section gives the
two faults that it mends, the checks of the new rules, the layout runs and the release run.

5.1 Re-homed flow
-----------------

With 70% of back-to-back packets of 64 to 512 bytes in one bucket whose engine fails, the port of release
1.2 took 0.483 of a beat a cycle over the 8,000 cycles from 3,000 cycles after the last replay left (3,863
beats, ``rehome_rate`` on the 1.2 RTL at ``ENGINES`` = 28), with the hold queue at 87 to 115 entries, the
drain never ending and a restore written meanwhile still pending at the end. Three costs added up. A held
packet passed the egress arbiter one beat a cycle while no beat went out, and was sent again when released.
The release handled one packet at a time, each waiting for the one before to be sent to its last beat and
its descriptor written, and the walk did the same. And a packet for a draining bucket joined the queue for
as long as the drain lasted, while the drain ended only with the queue empty.

The FIFO head and the retained packets now have a state machine each, so held beats leave the FIFO while a
retained packet is sent. The release and the walk read the next packet while the one before is sent. Once
every replay has left, a packet for a draining bucket waits at the FIFO head until the queue is empty and
then leaves live, and only packets that saw a failed owner hold the drain's end. On the 1.3 RTL
``rehome_rate`` takes 8,000 beats in 8,000 cycles, the drain has ended before the window opens and the
restore completes 600 cycles after it is written. A directed run of the review, not kept in the bench,
released 112 held packets of 512 bytes in 2,184 cycles (19.5 cycles a packet).

The Murphi models of the new rules found that a packet marked during a drain, still in the FIFO when the
drain ended, was pushed at a later failure while a later packet of its bucket, looked up unmarked, left
first ("FRU failover protocol: model checking results", section 4.12). The review showed the same fault in
simulation, also through the remap scan that a restore queues (DR-42, DR-43). A mark now lapses when its
drain ends. ``mark_lapse`` fails on the RTL before that change ("packet 41 of bucket 004 overtakes packet
42") and passes after it.

5.2 One engine's window
-----------------------

The freeing choice masked the engine chosen in the cycle before, because the start page at the free
pointer was registered a cycle behind it, so one engine's slots were freed one every second cycle. The start
page now follows the pointer's next value. ``free_pace`` acknowledges 31 one-page packets of one engine
together: every page was free again 86 cycles after the first acknowledgment on the 1.2 RTL and 50 cycles
after it on the 1.3 RTL (limit 61). With 64-byte packets to one engine at line rate, ``one_engine_acks``
gave the shares of cycles with a beat below.

=========================================================  ========  ========
Acknowledgment, cycles after the last beat on ``eg_*``     1.2 RTL   1.3 RTL
=========================================================  ========  ========
56, fixed                                                  100.00%   100.00%
57, fixed                                                  98.32%    98.32%
42 to 56, heartbeat bursts 14 cycles in 64                 100.00%   100.00%
44 to 58, heartbeat bursts                                 98.40%    98.40%
46 to 60, heartbeat bursts                                 96.88%    96.88%
=========================================================  ========  ========

In this bench the one-engine share is the same before and after the change. At 46 to 60 cycles the window
holds 32 unacknowledged packets at the grant, counting the acknowledgments still in the block's message
and bitmap registers, so no freeing rate can keep 100%. The specification's condition is therefore 56
cycles from the last beat ("FRU interface specification", section 4.3), and the faster freeing shows in
``free_pace`` and in the gap between head and free pointer after a burst (2 slots against 6 at the first
stall of the 46 to 60 case).

5.3 Layout runs
---------------

At ``ENGINES`` = 32 synthesis gives 84,582 cells and 24,978 registers, against 77,254 and 23,356 at 28. The
scan enable is timed in the functional mode from the first run on. The table gives setup at SS on the
router's extraction read back (route gate) and sign-off's slack and electrical checks where they were run
alone on the same layout (hold is at FF).

=====  =====================================================  ======  ==========================  ====================
Run    Change                                                 Router  Sign-off                    Worst end (router)
=====  =====================================================  ======  ==========================  ====================
h1     first RTL of the release (1f97c1e)                     -1.1    setup +3.6, electrical      ``eg_data[104]``
                                                                      passes
h2     marks that lapse (55b81ec)                             -4.3    setup +13.7, hold +3.4      ``eg_data[58]``
h3     h2 with the egress output buffer fenced                -1.2    not run                     ``select_engine[1]``
h4     h3 with the pending term without an adder              +23.8   setup +26.0, hold +2.1;     ``g_out[0].seq[3]``
                                                                      slew 325.4 ps at telemetry
                                                                      bit 288
h5     h4 with the crossings at double width and spacing      met     11 pins over, up to 488 ps  
h6     h4 with the crossings at double width                  met     3 pins over, up to 379 ps   
h7     h4 with a BUFx16f driving each crossing                +20.9   setup +19.6, hold +2.4,     
                                                                      electrical passes
h8     h7 with at most two SRAM clock gates on a feeding net  +20.6   setup +24.3, hold +3.7,     ``free_slot_page[5]``
       and those nets' buffers sized up (c19b868)                     clocks, electrical pass;
                                                                      skew of ``clk`` 24.5 ps
=====  =====================================================  ======  ==========================  ====================

In ``h1`` and ``h2`` the 630 registers of the egress output buffer stood over 120 x 130 um west of the
``eg_*`` pins. The read pointer copies, clocked 80 ps after the registers' mean to favour their input from
``eg_ready``, drove the port muxes through four repeaters, and the output paths moved by 3 ps between two
layouts of nearly the same RTL. ``h3`` fences them in a strip 12 um deep, 4 um in from the east edge, which
leaves the column at the edge to the port buffers. The worst end moved to the freeing choice, whose pending
term took the free pointer's next value through an adder into the compare of 32 engines. ``h4`` compares
the head with the pointer plus one beside the step's select instead.

``h4`` failed sign-off's electrical check at one pin: the crossing of telemetry bit 288, routed on M5 with
short pieces on M4 over bank 7 behind its BUFx12f, reached its north stage with 325.4 ps of slew against
320 ps. A non-default rule for the 320 crossing nets made it worse, since the wider wires took longer
detours around bits 277 to 288 (``h5``, ``h6``). ``h7``, run in a scratch clone, keeps the default rule and
drives each crossing with a BUFx16f: the electrical check passes. That is the committed setting (a795863),
and the release run below builds it again from a clean clone.

``h8`` is section 5.6's change of the clock tree, run in a scratch clone with the release's thread count
(8). Its sign-off figures come from sign-off's slack, electrical and clocks checks run alone on its DEF
(73eae0ea7cb4).

5.4 Release builds
------------------

Six release builds were started from clean clones of this release. Four were stopped:

* 1f97c1e, during its layouts, when the models found the ordering fault of section 5.1;
* 30c3e91 (``signoff-lp-4``), when sign-off's design check failed on 14 bench runs (sign-off allows 12)
  and its coverage check on a build that did not compile: Verilator split the run's initial block, into
  which every test task is inlined, between ``reset_all``'s fork and its join. The new tests now run
  chained after two existing runs, and two start values moved to their declarations, after which
  Verilator's output has no join of an undeclared fork;
* 4defcef, during its layouts, when a check run found that Verilator refuses ``no_inline_task`` on the
  bench's tasks (the first try at the split);
* dd23fee, during its layouts, when the electrical check of the same layout failed (``h4``).

The fifth, of a795863, is the release run ``signoff-lp-5`` (section 5.5), which failed; the sixth, of
c19b868, is the release run ``signoff-lp-6`` (section 5.7), which passed.

5.5 Release run
---------------

Run ``signoff-lp-5`` is ``make -j2 signoff SIGNOFF_LEVELS=fru_lp THREADS=8`` on a clean clone of a795863,
with an empty build folder and an empty ``HOME``. It rebuilt the base, parity and prefetch databases with
the digests of their release runs (final DEFs 185778315b77, 3417366cd8c5 and 1cf8e6f40a74, synthesized
netlists f5bd8c045de7, 522ddd3eb63b and cfcd25c7906b) and the derivative with DEF 1d57f8924551, the DEF of
``h7`` (synthesized netlist c25b7a98ad22, 84,906 cells, 24,979 registers). The CI trials ran beside it,
and from about 95 minutes in it ran at a lower priority than they did. The sign-off command took 8,850 s
with a peak of 25.4 GB, the own checks 1.1 GB. The verdict is ``SIGNOFF FAIL fru_lp: 27 passed; failed:
coverage, clocks; not applicable: antenna, rebuilt, levels, faults, record``, and every own check passed
(32 chains of 780 or 781 flops, 24,979 scan flops, SLVT 10.38% of 104,577 cells, both proofs, reset,
floorplan, M4 and DEF names). The figures that ended are these.

=====================================  ====================================================
Check                                  ``signoff-lp-5``
=====================================  ====================================================
Setup, ``func``, SS / TT / FF          +19.6 / +107.9 / +146.8 ps
Hold, ``func``, SS / TT / FF           +10.9 / +8.5 / +2.4 ps
Setup, ``shift``, SS                   +2,231.7 ps
Power, workload at TT                  205.4 mW (goal at most 227 mW met)
Static drop, VDD / VSS                 7.76 / 8.49 mV (1.11% / 1.21%)
Mutants, all / control                 28 of 30 and 18 of 20 (93.3% and 90%)
Gate-level simulation                  24 of 24 runs
Port skew of ``clk`` at SS             42.8 ps against at most 32 ps: fails
=====================================  ====================================================

The clocks check failed at the port skew of ``clk``: 8 of 24,842 port registers are clocked more than
32 ps from the mean, the latest ``u_egress.replay_get[1]`` at 384.6 ps against a mean of 341.8 ps. The
replay buffer's read pointer reaches ``eg_data`` through the output buffer's muxes, so its registers count
as port registers. The trees of the port registers were built anew with the egress output fence, and the
flow did not bound their skew; release 1.2's layout had 31.7 ps. Section 5.6 gives the cause and the
change of the layout.

The coverage check failed on one run of the bench. In its line coverage build, ``mark_lapse``, chained
after ``restore``, ``parity_dr24`` and ``rehome_rate``, picked for its blocking packet a bucket that the
remap had given the blocked engine from the failed one. The packet was marked, pushed while the walk ran
and released into that engine's full window, so the release waited in its offer, as it must, the drain
did not end and the run stopped on its own 20,000-cycle limit. The plain build, whose random draws fall
otherwise, passed the same run. Commit 87a92d8 sends the blocking packet to bucket 10, which the reset
gives the blocked engine, and the same chain then passes in a line coverage build of that commit (a copy
with two monitors, outside the project). The RTL and constraints are unchanged from a795863.

5.6 Port skew
-------------

The latest registers of ``signoff-lp-5`` hang on three leaves of two to five registers each, all fed by
one BUFx6f in the lower west, ``clkbuf_7_2__f_clk``. The tree builder had sized it for those three
leaves. After the tree is built, the flow hangs each SRAM's clock gate on the net that feeds the nearest
leaf that is not behind a gate, so that the SRAM is clocked at the leaves' time (section 14.3 of the
specification). Nearly every register of this level sits behind a clock gate, so such leaves are few, and
seven of the 39 gates went on that one net: 46 fF and 105 ps of slew at the BUFx6f's output, and the
leaves' registers were clocked 42.8 ps after the mean. Read by the router's timer on sign-off's SS
extraction of the same DEF, the BUFx6f's output slews in 105 ps, and the leaf behind it adds 17 ps of
wire and 34 ps of cell.

Commit c19b868 bounds this for ``fru_lp`` (``flow/fru/level_lp.tcl``): a feeding net takes two SRAM
gates at most, the others go to the next nearest leaf with room, and each buffer whose net takes any is
sized up through the clock buffers while its slew at SS, estimated at placement, is over 50 ps. In
``h8`` six buffers were sized up (BUFx4f or BUFx6f to BUFx6f, BUFx12f or BUFx16f; 53 to 91 ps of slew
before, 36 to 47 after). Sign-off's clocks check, run alone on that DEF, gives the port skew of ``clk``
as 24.5 ps at SS, 25.4 ps at TT and 25.9 ps at FF (limit 32), the latest register
``u_egress.g_fifo[1].entry[252]``, and its slack check gives setup +24.3 ps and hold +3.5 ps at SS and
+3.7 ps at FF. The released levels have no SRAM clock gates and take neither setting; their trees are
unchanged.

5.7 Release run
---------------

Run ``signoff-lp-6`` is ``make -j2 signoff SIGNOFF_LEVELS=fru_lp THREADS=8`` on a clean clone of c19b868,
with an empty build folder and an empty ``HOME``. It rebuilt the base, parity and prefetch databases with
the digests of their release runs (final DEFs 185778315b77, 3417366cd8c5 and 1cf8e6f40a74) and the
derivative with DEF 73eae0ea7cb4, the DEF of ``h8`` (synthesized netlist c25b7a98ad22, as in
``signoff-lp-5``). A CI trial ran beside it for its first 90 minutes. The whole make took 9,564 s; the
sign-off command took 8,336 s with a peak of 22.3 GB, the own checks 179 s and 1.1 GB. The verdict is
``SIGNOFF PASS fru_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``, and every own
check passed (32 chains of 780 or 781 flops, 24,979 scan flops, the scan shift through all 32 chains, SLVT
10.35% of 104,350 cells, both proofs of ``make equiv-route``, reset, floorplan, M4 and DEF names).

=====================================  ====================================================
Check                                  ``signoff-lp-6``
=====================================  ====================================================
Setup, ``func``, SS / TT / FF          +24.3 / +110.4 / +151.3 ps
Hold, ``func``, SS / TT / FF           +3.5 / +6.6 / +3.7 ps
Setup, ``shift``, SS                   +2,184.7 ps
Port skew of ``clk``, SS / TT / FF     24.5 / 25.4 / 25.9 ps (at most 32)
Port skew of ``clk_axi`` at SS         3.6 ps (at most 64)
Clock slew at TT                       24.0 ps
Power, workload at TT                  205.2 mW (159.3 mW in the macros; goal at most 227 mW met)
Static drop, VDD / VSS                 8.39 / 8.25 mV (1.20% / 1.18%; share 11.67 mV)
Coverage, lines / branches             99.57% / 98.62%
Mutants, all / control                 28 of 30 and 17 of 20 (93.3% and 85%)
Bench, gate-level simulation           12 of 12 runs; 24 of 24
Placed cells                           104,350 (6,294 hold buffers, ``make hold-ends``)
=====================================  ====================================================

The five mutants that survived are of the kinds that survive on the prefetch level: two nodes of the
page search, ``odd_found`` inverted in ``high_found``, bitmap bit 254 stuck at 0, and ``prefetch_low``
stuck at 1 in the page check's supply sum. The control draw caught 17 of 20 here and 18 of 20 in
``signoff-lp-5``: the draws differ with the netlist. The worst hold at SS moved from +10.9 ps to +3.5 ps,
at ``u_regs.w_data[9]`` from ``axi_wdata[9]``, a port path of ``clk_axi``. The rtl check proves 25,006 of
25,018 registers' next states and leaves 12 (``u_lookup.read_bucket[*]``) to 64 random runs of 20,000
cycles, as before. ``make lp-outputs`` (views of this DEF against the prefetch database's) gives the
clock-to-output figures in the integration notes, section 11.3.
