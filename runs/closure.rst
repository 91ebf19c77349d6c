.. ==============================================================
.. closure.rst
.. Closure of the frozen FRU, violations by class
.. ==============================================================

=============================
Closure of the frozen FRU
=============================

The frozen block (RTL at f2557f1, outline 295.920 x 221.940 um) ended its first whole sign-off run,
``signoff-3`` on the layout of ebf9cba, with SIGNOFF FAIL on DRC rule M4.S.2, and with setup at SS 3.9 ps
above zero at sign-off and 2.3 ps below it on the router's extraction (``runs/routed-closure.rst``). This
record takes each class of violation from its cause to its fix, with the figures before and after. The RTL
was not changed. Figures are in ps unless named otherwise.

1. Runs
=======

Each run below is the flow from the floorplan or the clock trees, run in a second checkout with the named
files before they were committed, at 8 threads. The router's figures are those of the routed repair (its own
extraction, SS for setup and FF for hold).

======  ========  ===================================================  ===========  ===========  ======
Run     Commit    Change                                               Setup WNS    Hold WNS     Hold
                                                                       (router)     (router)     bufs
======  ========  ===================================================  ===========  ===========  ======
s2q     ebf9cba   base of this record                                  -2.3         0            10,443
a1      1debce5   ingress gates copied for each 32 registers           +6.9         0            11,797
a2      1debce5   a1, hold repair pads only ends that miss                +2.2         0            8,813
a3      1debce5   a2, tree-stage hold repair stops 15 ps short         -1.8         0            7,280
b4      (none)    a3 with spare islands, ingress gates for each 10     -12.0        0            5,951
a4      1debce5   a3 with spare islands (the layout of 1debce5)        +9.7         0            6,079
======  ========  ===================================================  ===========  ===========  ======

Between a3 and a4 only the spare islands changed, and the worst setup end moved by 11.5 ps: on this layout
the routed figure moves by that much from run to run for changes that do not touch the worst paths, so a
single run decides nothing below about 10 ps. Sign-off's run of the committed layout is in section 8.

2. DRC rule M4.S.2
==================

``signoff-3`` reported 568 markers of M4.S.2 (horizontal M4 spacing of 40 nm) in the 138 of 690 windows
that the deck ran, in regular rows along the SRAMs' pin edges. Each marker is one of a pair of vertical
edges 24 nm apart. At (29.150, 123.840) to (29.174, 123.864), on the bucket table's west edge, the window's
M4 held three shapes:

========================  ====================================  ==============================
Shape                     Box (um)                              Source
========================  ====================================  ==============================
router wire               28.473, 123.840 to 29.150, 123.864    design
signal pin                29.126, 123.840 to 29.150, 123.864    SRAM LEF, pin at 0 to 24 nm
supply stripe (VDD)       29.174, 123.792 to 45.798, 123.888    SRAM LEF, stripe from 48 nm
========================  ====================================  ==============================

The marker measures the SRAM's signal pin against the same SRAM's own supply stripe, both in the kit's LEF
abstract (``RECT 0.000 55.344 0.024 55.368`` of a signal pin and ``RECT 0.048 55.296 16.672 55.392`` of VDD
in the bucket table's abstract). Every pin whose track crosses a stripe does the same: 35 pins of each
retention macro, 67 of the bucket table and 19 of each 256 x 32 macro, 1,320 pins and 2,640 marker edges
on the die. The GDS writer drew the abstracts into the SRAM cells, so sign-off read the SRAMs as drawn
layouts. The kit's only stock block on this machine has no macro, which is why stock blocks have none.

The lead of off-track pins was checked and does not hold: every macro origin lies on the 48 nm M4 grid,
and all 5,200 M4 pins of the 40 macros sit on M4 tracks. The floorplan now stops on a pin off the tracks
(``flow/fru/macro_tracks.tcl``), and ``make macro-tracks-bad``, with the table moved up one row, is stopped.

Fix. The kit's SRAMs have no layout, so the GDS writer now leaves their cells empty, as the stock flow's
does, and stops if the three SRAM masters are not found. Sign-off then takes them as black boxes from their
LEF, draws their pins and checks the design's metal against them. The ebf9cba layout streamed so (run
``drc-empty``, same windows) has no marker under M4.S.2 and no other rule beyond a stock block's, and
``lvs`` and ``macros`` pass on it (run ``lvs-empty``).

=================  ==========================  ==========================
Run                M4.S.2 markers (sampled)    other rules beyond stock
=================  ==========================  ==========================
signoff-3          568                         0
drc-empty          0                           0
=================  ==========================  ==========================

Every macro. Sign-off's deck samples a fifth of the windows, so ``make m4-spacing`` measures the rule on the
whole routed DEF with every macro as its LEF abstract, once with all M4 shapes and once with the SRAM
abstracts alone. On the layout of 1debce5 both give the same 2,640 marker edges, so none involves a wire,
via or pin of the design at any of the five macro kinds. ``make m4-spacing-bad`` adds two wire ends 24 nm
apart beside the bucket table and is rejected.

3. Setup
========

In ``signoff-3`` and on the router's extraction the worst paths ran from ``in_valid`` into the enables of
the ingress clock gates (``u_s1_gate``, 297 registers, and ``u_tuple_gate``, 104). A gate of that size stood
three buffer levels above its registers, and its clock pin arrived 172 ps before the mean (190 ps against
362 ps at SS), which the enable path paid out of the 380 ps that the input budget leaves:

.. code-block:: text

    0.6262 ^ in_valid (in)              input external delay 260 ps after the mean (0.3621)
    0.7599 ^ u_ingress.u_s1_gate.u_icg/ENA
    0.8299 ^ u_ingress.u_s1_gate.u_icg/CLK   clock 190 ps after the edge
    0.0039   slack (MET)                     signoff-3, func, SS

Fix. Each ingress gate is copied for each group of about 32 nearby registers, as the head register's gate
already was, so each copy stands below fewer buffer levels and is clocked later. Groups of 10 (run b4) put 48
enables on ``in_valid``, and its buffer tree lost more than the copies gained (-12.0 ps).

4. Hold buffers
===============

``flow/hold_report.tcl`` counts each hold buffer against the endpoint of its worst hold path and reads, on
the router's extraction in both modes at SS and FF, what that endpoint needs without them at the routed
margin of 5 ps. The tables are its output for the base layout and for a4.

=========================  ===========  =========  ========  ===========  =========  ========
Class                      s2q buffers  endpoints  needed    a4 buffers   endpoints  needed
=========================  ===========  =========  ========  ===========  =========  ========
port inputs                3,675        797        3,003     3,463        792        3,073
SRAM inputs                3,851        818        2,249     2,251        654        1,749
port outputs (tel_n_out)   682          226        3         0            0          0
scan links                 257          210        62        64           41         47
register to register       2,001        1,114      240       301          178        162
all                        10,443       3,165      5,557     6,079        1,665      5,031
=========================  ===========  =========  ========  ===========  =========  ========

Cause. Half of the base layout's buffers were padding that no path needed on the routed extraction. The
repair's hold pass also pads ends that meet the margin narrowly, and on the estimated wires of the tree
stage, where the port inputs read 15 to 45 ps more miss than routed (south_stage[86]: -69 ps at the trees,
-22 ps at FF routed), it padded 6,749 ends' worth. Scan links and leaves of unrelated branches were not the
cause: the restitch in clock tree order already left only 62 scan-link buffers needed.

Fix. Hold repair at the trees and at global routing pads only the ends that miss, and at the trees it stops
15 ps short of the margin, leaving the rest to global routing's repair. The routed repair pads only ends
under its 5 ps. Hold buffers fell from 10,443 (10.8% of cells) to 6,079 (6.5%).

What stays is needed. Each input port has ``-min 0`` from the register nearest the mean, so its data starts
at that register's early arrival while the capture register is timed late, with no reconvergence credit:
about 33 ps of skew against a 12 ps path (tel_s_in: -45 ps without buffers at FF). The SRAMs carry a flat
50 ps hold time, and the flow puts 15 ps of hold uncertainty on their clock pins beyond the constraints' 8.

5. Spare islands
================

The islands held 16 gates and 8 flops in two places. The parity change's new logic, synthesized alone
(the specification's section 11), gives 691 cells and 48 flops: lookup 85 cells, walk, release, scan and
search 300, egress 12, registers 68, and the effective spare 226 with 34 flops. Four islands now hold that
logic's count by kind in its region, with a full adder of the parity trees counted as two XOR2:

===========  =============================  =====  =====
Island       Place                          Cells  Flops
===========  =============================  =====  =====
spare_table  4 um west of the bucket table     89      2
spare_walk   walk and release registers       352      3
spare_regs   register block                    70     10
spare_east   east of the east column,         240     35
             at the egress output's height
===========  =============================  =====  =====

6. Surviving mutants
====================

``signoff-4`` drew four survivors with the bench of 78c725a: the condition of ``table_ready <= 1'b0``
(rtl/fru_lookup.v:148), two free-page search nodes (rtl/fru_find_first.v:46) and bitmap bit 254
(rtl/fru_pages.v:118). The earlier reading, that the 16-page ingress credit hides the last three, was
wrong: unacknowledged packets hold many more pages. Each mutant changes which page is taken, and shows at
the ports once the free pages of one parity run out. The bench now checks both at the ports, with no look
inside the block:

- ``shortage`` ends with a phase that holds one page parity with 3-page packets, then sends a burst of
  1-beat packets to an engine that fails, and judges the replay. Each of the three page mutants then
  replays a wrong packet.
- ``reset_core`` reads a core register from two ``clk`` edges after ``rst_n`` falls, in both ``clk_axi``
  phases, and expects the AXI-domain response time. The table_ready mutant takes 6 cycles instead of 4.
  That latency comes from the RTL's reset pipeline, and the interface specification does not state it.

Each mutant was built by hand and failed its run; the real RTL passes all 12 runs. A run of lock, design,
bench, coverage and mutants with this bench (``h-mut``) caught 30 of 30 and 20 of 20 mutants, with lines at
99.5% and branches at 98.7%. Gate-level simulation of the new bench was not run.

Weakness found. With every free page of one parity in use, each search returns one page and the prefetch
gains one page every other cycle (rtl/fru_pages.v:86 and 88), while back-to-back 1-beat packets take one a
cycle and ``in_ready`` does not look at ``page_available``. The prefetch count then wraps and stale entries
hand out pages in use. ``+test=shortage +parity_burst_extra=2`` fails on the frozen RTL (the ingress
assertion at rtl/fru_ingress.v:191, wrong replays at the ports), and the bench's bursts stand one packet
below that point. This is a fault of the frozen RTL under legal traffic. It is not fixed and has no failing
run in the bench yet, and fixing it will likely hide the three page mutants again.

7. Continuous integration
=========================

CI now runs in three lanes side by side: the bench with coverage and mutants (6 jobs); the flow with its
checks (8 threads); and the early sign-off (4 jobs), which starts once placement is saved. Every step that
it ran before stays, and ``make m4-spacing`` joins them. On a clean clone of 9137ead the whole run took
19 minutes 51 seconds, against 36 minutes for the single lane (clean clone of d15cfa4):

=================  ==========  ==========
Step               d15cfa4     9137ead
=================  ==========  ==========
function           829 s       1,191 s
flow to views      486 s       131 + 608 s
early sign-off     511 s       783 s
layout checks      211 s       255 s
others             103 s       129 s
whole run          36 min      19 min 51 s
=================  ==========  ==========

In that run the scan shift failed: the larger spare islands' tie nets carry buffers from repair, and the
chain trace, which took a spare flop by a tie cell on its clock pin, counted 38 spare flops into the chains.
It now follows buffers to the tie cell (78c725a). A clean clone of 78c725a then passed all 13 steps in 13
minutes 42 seconds (function 822 s, place 75 s and flow 323 s, early sign-off 464 s).

8. Sign-off
===========

One ``make signoff`` ran on a clean clone of 78c725a with an empty build folder (run ``signoff-4``): the flow
from synthesis to GDS and views, the whole sign-off run with ``--record``, and every own check. It took 79
minutes 36 seconds, 72 minutes of them in the sign-off command at 6 jobs. The layout is byte for byte that of
run a4 and of a clean rebuild of 9137ead (same DEF and netlist). An earlier ``make signoff`` of 1753db9 was
stopped after 18 checks had passed, since its scan shift, run by the old chain trace, would have failed.

The verdict was SIGNOFF PASS, with 28 checks passed and six not applicable, and every own check passed.

.. code-block:: text

    PASS  lock  size  placement  structure  design  crossings  lvs  equiv  bench  grid  electrical
    PASS  parasitics  slack  corners  coverage  rtl  power  macros  ir  gatesim  routing  drc  mutants
    PASS  exceptions  clocks  constrained  sdc  goals
    N/A   frozen  antenna  rebuilt  levels  faults  record
    SIGNOFF PASS fru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: wall time 4332 s
    own checks: scan-shift (32 of 32 chains), reset-check, slvt-share, check-floorplan-final,
                equiv-route, m4-spacing: all passed

=========================  ======================  ======================
Figure                     signoff-3 (ebf9cba)     signoff-4 (78c725a)
=========================  ======================  ======================
setup, func SS             +3.9                    +9.1
hold, func SS / TT / FF    +21.2 / +12.5 / +8.0    +11.8 / +5.6 / +1.5
setup, shift SS            +2,135                  +2,204
DRC markers judged         568 (M4.S.2)            0
placed cells               96,489                  93,171
hold buffers               10,443                  6,079
IR drop VDD / VSS          1.63% / 1.69%           1.63% / 1.69%
port skew clk / clk_axi    26.9 / 2.8              14.7 / 4.8 (SS)
clock slew, TT             23.1 ps                 23.9 ps
power, workload at TT      354 mW                  353 mW
=========================  ======================  ======================

The 10 worst setup ends at SS and hold ends at FF in mode ``func``, from the run's ``timing/func/SS/sta.tsv``
and ``timing/func/FF/sta.tsv``, sorted by slack (ps):

.. code-block:: text

    setup, SS                                  hold, FF
     9.1  eg_ready -> u_egress.out_read[4]/D    1.5  u_ingress.s4_data[33] -> u_egress.s5_data[33]/D
    10.0  eg_ready -> u_egress.out_read[3]/D    1.7  u_ingress.s4_data[73] -> u_egress.s5_data[73]/D
    10.4  eg_ready -> u_egress.out_read[0]/D    2.0  u_ingress.s4_data[124] -> u_egress.s5_data[124]/D
    10.6  in_valid -> u_s1_gate.u_icg_copy_7    2.0  u_egress.g_fifo[11].entry[32] -> g_fifo[8].entry[32]/SI
    10.6  eg_ready -> u_egress.out_count[1]/D   2.1  u_ingress.s4_data[66] -> u_egress.s5_data[66]/D
    11.6  eg_ready -> u_egress.out_read[2]/D    2.2  u_ingress.s4_data[2] -> u_egress.s5_data[2]/D
    11.7  eg_ready -> u_egress.out_read[6]/D    2.6  u_ingress.s4_data[80] -> u_egress.s5_data[80]/D
    13.6  eg_ready -> u_egress.out_read[5]/D    2.6  u_ingress.s4_data[82] -> u_egress.s5_data[82]/D
    13.9  eg_ready -> u_egress.out_read[1]/D    2.7  u_ingress.s4_data[88] -> u_egress.s5_data[88]/D
    14.2  in_valid -> u_s1_gate.u_icg_copy_6    2.7  u_ingress.s4_data[123] -> u_egress.s5_data[123]/D

Hold at FF is the thin figure: the flow repairs hold to 5 ps on the router's extraction, and sign-off reads
the worst ends 3.5 ps lower. The setup margin at the bucket-table read, where the parity change adds its
check, is not among these ends: its worst end, the owner register, had +89 ps on the router's extraction
of the base layout.
