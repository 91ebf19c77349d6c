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

Run ``signoff-lp-1`` is ``make -j2 signoff SIGNOFF_LEVELS=fru_lp THREADS=8`` on a clean clone of 0bf1be0,
with an empty build folder and an empty ``HOME``. It rebuilt the base, parity and prefetch databases
(DEFs 185778315b77, 3417366cd8c5 and 1cf8e6f40a74, those of their release runs) and the derivative (DEF
3cb01b1f3108), then ran the sign-off command with ``--record`` and every own check on ``fru_lp``.
