.. ==============================================================
.. integration.rst
.. What chip integration needs from the FRU
.. ==============================================================

==========================
FRU integration notes
==========================

The FRU is delivered as one hard block, ``fru``, placed once per 400 Gb/s port between the port's parser
(west) and the inspection-engine fabric (east). The chip's 320-bit telemetry bus passes through it from
south to north. The behaviour at every port is given in "FRU interface specification". This note gives what
the chip needs to place, connect, clock, reset, power and test the block.

The block exists as four databases with the same abstract. The one for tape-out is the fourth, the gated-clock
derivative ``fru_lp`` (section 11). It has the function of the prefetch database with the changes of release
1.3, the same outline, ports, pins, pin order and port budgets, and draws less power with its drop inside the
block's share. The prefetch database is kept as the reference and fallback, and the base and parity databases
as references only, since both carry the page prefetch fault (section 10). The base database is the layout
built at ``ENGINES`` = 28 with the outline frozen at RTL freeze ("FRU specification and plan", section 12).
Commit 9bccf47 builds it with the same DEF as commit 1753db9. The parity database is the base database after
the parity change of section 9, applied by ``make eco-parity`` to the routed base layout. The prefetch
database is the parity database after the page prefetch change of section 10, a metal-only ECO. Sections 1 to
7 hold for all four, and where a figure differs it is given for each database side by side, or in section 10.3
for the prefetch database and section 11 for the gated database. The base and parity databases carry the fault
that the prefetch change fixes (section 10).

Every figure names the sign-off run that it was read from, as listed below.

=========  ============  ==============================  ================================================
Database   Run           Layout (DEF sha256)             Verdict line of the run
=========  ============  ==============================  ================================================
Base       signoff-6     commit 9bccf47, same DEF as     SIGNOFF PASS fru: 28 passed; not applicable:
                         1753db9 (185778315b77)          frozen, antenna, rebuilt, levels, faults,
                                                         record
Parity     signoff-eco5  ECO of commit 9bccf47           SIGNOFF PASS fru_eco: 29 passed; not
                         (3417366cd8c5)                  applicable: antenna, rebuilt, levels, faults,
                                                         record
Prefetch   signoff-      ECO of commit 8c99ac0           SIGNOFF PASS fru_eco2: 29 passed; not
           eco2-1        (1cf8e6f40a74)                  applicable: antenna, rebuilt, levels, faults,
                                                         record
Gated      signoff-lp-3  commit 6ce6eec (d01984010e30)   SIGNOFF PASS fru_lp: 29 passed; not
                                                         applicable: antenna, rebuilt, levels, faults,
                                                         record
=========  ============  ==============================  ================================================

Run ``signoff-6`` is the base level of the whole sign-off (``make -j2 signoff``) of commit 9bccf47 on a clean
clone with an empty build folder, which rebuilt both layouts from the repository. Its base DEF has the same
digest as those of commit 1753db9 and of the earlier runs ``signoff-4`` and ``signoff-5``, and every base
figure of this note is the same in ``signoff-6`` as in ``signoff-5`` of commit f369219. The project's own
checks of the base level, run after it, all passed. Run ``signoff-eco5`` is the ECO level of the same
command, configured by ``signoff/fru_eco.toml``, and checks the parity database against the base database as
well as on its own (section 9.3). The own checks of the ECO level, run after it, all passed too. Run ``signoff-eco6`` of commit 4d81957 builds the same parity DEF, and its
bench adds two parity tests.

Run ``signoff-eco2-1`` is ``make -j2 signoff-eco2`` on a clean clone of 8c99ac0 with an empty build folder;
it rebuilt the base and parity DEFs with the digests above before the prefetch ECO (section 10.3). Run
``signoff-lp-3`` is ``make -j2 signoff SIGNOFF_LEVELS=fru_lp`` on a clean clone of 6ce6eec with an empty
build folder; it rebuilt the three other DEFs with the digests above and the gated database from
synthesis (section 11), and every own check of the gated level passed after it.

The report excerpts in ``doc/handoff/fru/`` were written from the base layout and run ``signoff-6``,
those in ``doc/handoff/fru_eco/`` from the parity layout of the same commit and run ``signoff-eco5``, and
those in ``doc/handoff/fru_eco2/`` from the prefetch layout and run ``signoff-eco2-1``, and those in
``doc/handoff/fru_lp/`` from the gated layout and run ``signoff-lp-3``. Each
names the layout and its DEF digest in its first line, and those read from a run also name the run.

1. Block and instantiation
==========================

The block's abstract is a LEF macro of class BLOCK with the figures below.

==============  ========================================================================
Item            Value
==============  ========================================================================
Macro           ``fru``, 295.920 x 221.940 um, origin at the lower-left corner
Obstructions    M1 to M9 over the whole outline, so the chip routes no wire over it
Signal pins     M4 on the west and east edges, M5 on the south and north edges
Supply pins     ``VDD`` and ``VSS``, straps on M9 (section 3)
==============  ========================================================================

The netlist view is the Verilog module ``fru`` with every port of "FRU interface specification", section 1,
and no parameter. ``ENGINES`` is fixed in the layout, at 32 in ``fru_lp`` and at 28 in the earlier
databases. Every port must be connected. The block does not read ``axi_awprot``, ``axi_arprot``, bits 1
and 0 of ``axi_awaddr`` and ``axi_araddr``, ``axi_wdata[31:24]`` and ``axi_wstrb[3]``, so these may be
tied. The parity change adds no port and reads
none of these inputs either. An instance looks as follows, with the buses shortened. ::

   fru u_fru_port0 (
       .clk (clk_core), .clk_axi (clk_reg), .rst_n (rst_core_n), .rst_axi_n (rst_reg_n),
       .in_valid (...), .in_ready (...), .in_data (...), .in_keep (...), .in_last (...), .in_tuple (...),
       .eg_valid (...), .eg_ready (...), .eg_data (...), .eg_keep (...), .eg_last (...),
       .eg_engine (...), .eg_seq (...), .eg_replay (...), .msg_ch0 (...), .msg_ch1 (...),
       .tel_s_in (tel_bus_south), .tel_n_out (tel_bus_north),
       .axi_awvalid (...), ... , .axi_rresp (...), .irq (...),
       .scan_en (scan_en), .scan_in (scan_in_port0), .scan_out (scan_out_port0));

A chip can place either database in the same site. The LEF, the pins and the supply straps of the two are
the same, as section 2 gives.

2. Pins
=======

Every pin stands on the edge that the table below gives. The order and position of each of the 1,549 signal
pins, in um from the die's lower-left corner, are listed in ``doc/handoff/fru/pin_order.txt``.

======  =====  =====  ==============================================================================
Edge    Pins   Layer  Pin groups, in order
======  =====  =====  ==============================================================================
West    395    M4     from south to north: ``in_keep``, ``in_data``, ``in_tuple``, then ``in_ready``,
                      ``in_last``, ``in_valid``
East    332    M4     from south to north: ``eg_data``, ``eg_keep``, ``msg_ch0``, ``msg_ch1``,
                      ``eg_seq`` and ``eg_engine``, then ``eg_replay``, ``eg_last``, ``eg_ready``,
                      ``eg_valid``
South   320    M5     ``tel_s_in[319:0]``, bit 0 at the west end
North   502    M5     from west to east: ``scan_in``, ``scan_out`` and ``scan_en`` (x = 5.1 to
                      50.9 um), ``tel_n_out[319:0]`` (bit 0 at the west end), ``rst_axi_n``,
                      ``rst_n``, ``clk_axi``, ``clk`` (x = 239.340 to 239.628 um), then ``irq`` and
                      the AXI4-Lite ports up to x = 290.8 um
======  =====  =====  ==============================================================================

The buses of the west and east edges keep bit order within their group. The scan ports and the AXI4-Lite
ports are placed for short wires inside the block and do not follow bit order, so the chip takes their
positions from the list.

The parity database keeps the base's ports, pins, pin order and outline. The frozen-layout check of run
``signoff-eco5``, which compares the parity DEF with the base DEF, found 0 changes in each of the four.

3. Power
========

The block's supply pins are its M9 straps, which run from y = 1.071 to 220.869 um. The chip's grid joins them
there. The parity change added no strap.

=======  ======  =====  ===========  ===========================
Pin      Straps  Width  Pitch        x of the first and last
=======  ======  =====  ===========  ===========================
``VDD``  27      1.6    10.8         7.680 to 288.480
``VSS``  27      1.6    10.8         5.080 to 285.880
=======  ======  =====  ===========  ===========================

Static drop is analysed at the typical corner with a 0.70 V supply, at the power that the sign-off's power
check finds for the workload: 352.5 mW for the base database (run ``signoff-6``) and 353.6 mW for the
parity database (run ``signoff-eco5``), 504 and 505 mA per rail. The macros draw 306.1 mW of it in both,
which is 132.0 mW stated per macro in the sign-off limits plus 174.1 mW from the macros' Liberty ("FRU
specification and plan", section 10).

The limit is 2.5% of the supply per rail, 17.5 mV. The block's analysis takes ideal sources at its M9
straps, so the chip's own drop down to those straps adds to the block's. The block's share is two thirds of
the limit, 1.67% of the supply (11.67 mV per rail), and the chip's grid down to the M9 straps has the other
0.83% (5.83 mV). The table gives each database's worst drop against the block's share.

=========================  ============  ============  ============================================
Database (run)             VDD, mV (%)   VSS, mV (%)   Against the block's share
=========================  ============  ============  ============================================
Base (``signoff-6``)       11.41 (1.63)  11.83 (1.69)  VDD inside by 0.26 mV, VSS outside by 0.16 mV
Parity (``signoff-eco5``)  11.41 (1.63)  11.85 (1.69)  VDD inside by 0.25 mV, VSS outside by 0.18 mV
=========================  ============  ============  ============================================

Neither database is inside the block's share on both rails. The VSS miss is open and the grid is not
changed for it. The 2.5% limit holds at the chip as long as the chip's own drop down to the VSS straps stays
within 5.67 mV for the base database and 5.65 mV for the parity database, instead of 5.83 mV. The database
of level ``fru_eco2`` keeps this grid. It is judged against the same share by its own sign-off run, and it
has no verdict until that run has ended.

The worst point of each rail is the same in both databases and is given in the table below.

======  ==========================================================================
Rail    Worst point
======  ==========================================================================
VDD     descriptor macro ``u_scoreboard.g_desc[2]`` of the east column,
        at (248.586, 111.120) um
VSS     retention macro of bank 5, slice 2, at (185.326, 132.336) um, with the
        column of bank 0 next (11.78 mV)
======  ==========================================================================

The VSS miss has two causes. The macros draw 306.1 mW against the 132 mW that the grid was planned for,
and one bank column of the retention array draws 44.9 mA against 22.2 mA. The columns of banks 0 and 5 are
also the only two that no M7 strap of either rail crosses, because the M7 straps run at a 21.6 um pitch and
a column is 16.72 um wide, so the current of their four macros reaches M7 only through the straps beside
them. Each rail's worst point and five worst instances are given, with the same share, in
``doc/handoff/fru/ir_drop.txt`` for the base and in ``doc/handoff/fru_eco/ir_drop.txt`` for the parity
database.

4. Clocks and resets
====================

``clk`` runs at 1.5625 GHz (640 ps) and ``clk_axi`` at 781.25 MHz (1,280 ps). Both must be divided from one
source outside the block, with ``clk_axi`` at half the rate of ``clk``, so that every rising edge of
``clk_axi`` coincides with a rising edge of ``clk`` at the block's pins. The block times every path between
the two clocks as an ordinary single-cycle path of 640 ps and takes no skew between the two pins, so any
phase error or skew that the chip adds between them at the boundary must be covered in the chip's own
timing. Both clocks enter at the north edge, 0.096 um apart. Setup uncertainty is 20 ps and hold uncertainty
8 ps on both clocks.

Inside the block the two trees are balanced to the figures below, from the clock check of each run. The mean
arrival is counted from the clock pin to the registers that face the ports, and the port budgets of section
5 start from it. The port register skew is held to 32 ps on ``clk`` and 64 ps on ``clk_axi``.

===========  ==========  ==========  ==========  ==========  ==========  ==========
Clock        Arrival at  Arrival at  Arrival at  Arrival at  Port skew   Port skew
             SS, base    SS, parity  FF, base    FF, parity  at SS,      at SS,
                                                             base        parity
===========  ==========  ==========  ==========  ==========  ==========  ==========
``clk``      327.6       330.4       197.3       199.0       14.7        19.0
``clk_axi``  335.4       336.9       191.1       191.9       4.8         9.8
===========  ==========  ==========  ==========  ==========  ==========  ==========

Figures are in ps, from the clock check of run ``signoff-6`` for the base and of run ``signoff-eco5`` for
the parity database. The worst clock slew at TT is 23.9 ps in the base and 30.9 ps in the parity database,
within the limit of 60 ps. The parity change adds 7 copies of clock leaf buffers for new registers
(section 9.2).

Both resets are active low, synchronous to their own clock and registered at the north edge. They may be
asserted alone or together, and the minimum lengths are given in the table below.

=============  ======================  ===============================================================
Reset          Minimum length          After release
=============  ======================  ===============================================================
``rst_n``      8 ``clk`` cycles        ``in_ready`` stays low while the bucket table initialises
                                       (at least 256 ``clk`` cycles)
``rst_axi_n``  4 ``clk_axi`` cycles    the first AXI4-Lite access is accepted, ready may rise later
=============  ======================  ===============================================================

What each reset does is given in "FRU interface specification", section 2. In the databases with the parity
change the initialisation after ``rst_n`` writes every bucket entry with good parity, and ``rst_axi_n`` also
returns SPARE_ENGINE to its reset value (section 9.1).

5. Port budgets
===============

Every input is timed as driven by a ``BUFx2_ASAP7_75t_L`` and every output as loaded with 5 fF. The port
budgets are the external delays that the chip may use on its side, counted from the mean clock arrival at the
block's registers (section 4). Minimum delays are 0 ps at every port. The budgets are the same in both
databases. The table gives the budgets of mode ``func`` and the worst slack found on paths from or to each
group, in run ``signoff-6`` for the base and in run ``signoff-eco5`` for the parity database.

==========================  ===  ====  ======  ===========  =========  =========  =========  =========
Ports                       Dir  Pins  Budget  Clock        Setup at   Setup at   Hold at    Hold at
                                       (ps)                 SS, base   SS,        FF, base   FF,
                                                                       parity                parity
==========================  ===  ====  ======  ===========  =========  =========  =========  =========
``in_*``, not ``in_ready``  in   394   260     ``clk``      +10.6      +7.4       +9.4       +10.7
``in_ready``                out  1     260     ``clk``      +170.4     +170.8     +79.3      +78.7
``eg_*``, not ``eg_ready``  out  303   330     ``clk``      +49.7      +47.1      +60.3      +60.0
``eg_ready``                in   1     330     ``clk``      +9.1       +8.3       +24.4      +26.0
``msg_ch0``, ``msg_ch1``    in   28    320     ``clk``      +63.8      +63.6      +16.6      +16.7
``tel_s_in``                in   320   320     ``clk``      +57.3      +57.5      +11.2      +11.6
``tel_n_out``               out  320   320     ``clk``      +118.4     +118.1     +40.3      +39.9
``rst_n``                   in   1     320     ``clk``      +21.5      +11.4      +22.0      +22.8
``scan_en``, ``scan_in``    in   33    64      ``clk``      +172.1     +166.8     +12.8      +12.5
``scan_out``                out  32    64      ``clk``      +166.2     +168.8     +52.9      +52.3
AXI4-Lite inputs            in   71    600     ``clk_axi``  +408.0     +390.3     +5.4       +6.5
AXI4-Lite outputs           out  41    600     ``clk_axi``  +524.0     +527.0     +43.6      +42.3
``irq``                     out  1     600     ``clk_axi``  +540.0     +542.1     +49.6      +49.1
``rst_axi_n``               in   1     640     ``clk_axi``  +447.8     +437.2     +6.3       +10.3
==========================  ===  ====  ======  ===========  =========  =========  =========  =========

The base and parity databases hold ``scan_en`` at 0 by case analysis in mode ``func``, so the slacks of the
row of ``scan_en`` and ``scan_in`` come from ``scan_in`` alone. In ``fru_lp`` mode ``func`` times
``scan_en`` against its budget as well (section 7).

In mode ``shift`` every port has a budget of 2,000 ps on both clocks. The table below gives the worst slack
over every path of the block in each mode.

=====  =====  ======  ========================================  ========================================
Mode   Check  Corner  Base (``signoff-6``)                      Parity (``signoff-eco5``)
=====  =====  ======  ========================================  ========================================
func   setup  SS      +9.1 ps, ``eg_ready`` to                  +7.4 ps, ``in_valid`` to the enable of
                      ``u_egress.out_read[4]``                  ``u_ingress.u_s1_gate.u_icg_copy_7``
func   hold   FF      +1.5 ps, ``u_ingress.s4_data[33]`` to     +1.8 ps, ``u_ingress.s4_data[124]`` to
                      ``u_egress.s5_data[33]``                  ``u_egress.s5_data[124]``
shift  setup  SS      +2,203.6 ps                               +2,205.6 ps
shift  hold   FF      +1.5 ps, as in mode ``func``              +1.8 ps, as in mode ``func``
=====  =====  ======  ========================================  ========================================

In both databases every endpoint meets setup at SS and hold at FF in both modes, so every port budget is
met. In the parity database the worst setup path runs from ``in_valid`` to the enable of a clock gate of
the input stage, and the path from ``eg_ready`` keeps +8.3 ps. The full tables are in
``doc/handoff/fru/timing.txt`` for the base and in ``doc/handoff/fru_eco/timing.txt`` for the parity
database.

6. Telemetry through-bus
========================

``tel_n_out[i]`` equals ``tel_s_in[i]`` of exactly two ``clk`` cycles earlier, on every cycle and through
either reset. The two stages inside the block take no reset, so ``tel_n_out`` is unknown for the first two
cycles after ``clk`` starts. The bus has no enable and no clock gate.

``tel_s_in[i]`` and ``tel_n_out[i]`` stand at the same x on M5, bit 0 at x = 53.244 um and one bit every
0.576 um up to bit 319 at x = 236.988 um, so the chip's bus passes straight through. The span is centred
on the retention array, 2.8 um west of the die's centre. Inside the block, stage one is fenced in the south
band under its pins and stage two in the north band. Each stage-one flop drives its wire across the array
through its own ``BUFx12f_ASAP7_75t_L`` (``u_telemetry.cross_drive_<i>``).

Each pin-to-stage segment leaves the chip 320 ps of the 640 ps period, so the chip's flop before
``tel_s_in`` and after ``tel_n_out`` must reach the pin within 320 ps of its clock. The table below gives
the worst segments of the 320 bits at SS.

==================  ==========  =================  =================  =================  =================
Segment             Room (ps)   Worst delay, base  Worst delay,       Worst slack, base  Worst slack,
                                (ps)               parity (ps)        (ps)               parity (ps)
==================  ==========  =================  =================  =================  =================
pin to stage one    300         176.4 (bit 30)     176.4 (bit 30)     +57.3 (bit 20)     +57.5 (bit 20)
stage one to two    620         218.1 (bit 193)    220.4 (bit 193)    +325.0 (bit 193)   +322.9 (bit 193)
stage two to pin    300         176.9 (bit 316)    176.9 (bit 316)    +118.4 (bit 316)   +118.1 (bit 316)
==================  ==========  =================  =================  =================  =================

A segment's delay starts at the pin or at the launching flop's clock pin and is taken by the router's timer on
the layout's own SS parasitics. The room is the period less 20 ps of setup uncertainty and, at the pins, the
320 ps outside the block. The delays are those of the layouts that runs ``signoff-6`` and ``signoff-eco5``
checked, and the slacks those of the two runs. In both databases each ``tel_s_in`` pin reaches its stage-one
flop through its input buffer and 4 to 7 buffers that hold repair added. The cross wires are 211.5 to 224.7 um
long, mostly on M7 (225 bits) or M5 (95 bits). The parity change keeps every stage flop and driver in place.
Every bit's pins, flops, driver, wire and delays are listed in ``doc/handoff/fru/telemetry.txt`` for the base
and in ``doc/handoff/fru_eco/telemetry.txt`` for the parity database.

7. Scan
=======

Every flop of the block is a scan flop in one of 32 chains. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. The SRAM macros and the spare flops are outside the chains. The table gives the chains of
each database, as traced in its routed netlist. For the parity database this is the scan trace of the
project's own checks (``make eco-own-checks``) on the DEF of run ``signoff-eco5``.

================================  ===============  ===============
Figure                            Base             Parity
================================  ===============  ===============
Scan flops                        23,292           23,356
Flops per chain                   727 or 728       727 to 750
Spare flops outside the chains    50               47
Lockup latches                    1                1
================================  ===============  ===============

The parity change enters each of its 64 new registers into the chain just ahead of the nearest register of
the same clock, on the same scan enable, so chains 0, 9, 13 to 16 and 18 grew. The chip connects the 32
chains to its own scan controller or joins them to its chains, and must take each chain's length from the
database that it places.

In mode ``shift`` ``scan_en`` is high and both clock ports run at 200 MHz (5.0 ns) in phase. Every clock
gate's test enable is on ``scan_en``, so every gated clock runs during shift. The flops of the register
clock come first in chain 0, which then passes to the core clock through one lockup latch
(``scan_lockup_0``, a ``DLLx1_ASAP7_75t_L`` clocked by ``clk_axi``). No other chain crosses between the
clocks. In mode ``func`` ``scan_en`` must be held low.

In ``fru_lp`` the constraints of mode ``func`` do not hold ``scan_en``. It is timed to the SE pin of every
scan flop and the test enable of every clock gate against its budget of section 5, which bounds the
insertion delay of its tree at the switch between shift and capture, and the scan paths of the chains are
timed at the functional clocks as well. The earlier databases hold ``scan_en`` by case analysis in both
modes and do not time it.

8. Views
========

The views are built by make from the repository and are not kept in it. ``make views`` writes those of the
base database into ``build/fru/final/`` and ``make eco-views`` those of the parity database into
``build/eco/final/``, each from its routed database in one session for each corner and mode. ``make
eco2-views`` writes those of level ``fru_eco2`` into ``build/eco2/final/`` by the same rule. The GDS comes with
the layout (``make gds`` for the base, ``make eco-parity`` for the parity database). Every database has the
views below.

=========  ===============================================  ==============================================
View       File                                             Content
=========  ===============================================  ==============================================
GDS        ``fru.gds``                                      full layout, the kit's SRAMs as empty cells
LEF        ``fru.lef``                                      abstract with pins, obstructions and supply
                                                            straps
Liberty    ``fru.ss.lib``, ``fru.tt.lib``, ``fru.ff.lib``   timing model of mode ``func`` at each corner
Liberty    ``fru.shift.ss.lib``, ``fru.shift.tt.lib``,      timing model of mode ``shift`` at each corner
           ``fru.shift.ff.lib``
Netlist    ``fru.v``                                        routed Verilog netlist with the scan chains
                                                            stitched
SPEF       ``fru.ss.spef``, ``fru.tt.spef``,                extracted parasitics at each corner
           ``fru.ff.spef``
SDC        ``fru.func.sdc``, ``fru.shift.sdc``              constraints of each mode
=========  ===============================================  ==============================================

The timing models are written from the mode's constraints without ``set_driving_cell``, because the model
would otherwise count the input's driving cell into its arcs, and with the extraction read back, so every
arc holds the wire delay. Every arc carries the constraints' derates of 0.95 on early and 1.05 on late
delays. The timing-model writer applies them to the setup, hold, minimum period and pulse width arcs, but
writes the clock-to-output arcs and the clock tree latencies (``min_clock_tree_path`` and
``max_clock_tree_path``) without them. The make rule therefore scales these arcs after each session
(``flow/handoff.py derate``), the early ones by 0.95 and the late ones by 1.05, and marks the library with a
comment that gives both factors. One factor serves every such path, because no output path passes an SRAM
macro, whose own derates are 0.90 and 1.10, and no input reaches an output without a register. The rule then
holds each scaled arc to the derated arrival of its output, or the derated latency of its clock, that the
same session reports at the clock port's zero slew and the constraints' 5 fF load, and fails on a difference
over 3 ps. In the views made by ``make views`` and ``make eco-views`` the largest difference was 1.08 ps.
The top must not derate the block's arcs again (a derate of 1.0 on the ``fru`` instances), or the block's
delays take the derate twice.

The table gives the late and early clock-to-output of ``eg_valid`` in the functional models made by
``make views`` and ``make eco-views``, with the derated arrival that the same session reported, in ps.

======  ===============  ===============  ===============  ===============
Corner  Base, view       Base, timing     Parity, view     Parity, timing
======  ===============  ===============  ===============  ===============
SS      544.2 / 447.4    543.6 / 447.4    551.3 / 457.3    550.7 / 457.4
TT      396.8 / 330.8    396.7 / 330.9    401.8 / 338.4    401.7 / 338.6
FF      313.0 / 263.2    312.7 / 263.4    316.9 / 269.7    316.6 / 269.9
======  ===============  ===============  ===============  ===============

The models of mode ``shift`` are written in sessions of their own from the constraints of that mode, with
the same derates. In the base and parity databases they hold the same pins and arcs as those of mode
``func``, and each arc agrees with its functional twin within 0.2 ps, because neither the flops' timing
checks nor the paths to the outputs depend on ``scan_en``. Only the minimum period of ``clk`` at SS
differs, 637.7 ps against 623.5 ps in the base database and 637.4 ps against 627.3 ps in the parity
database. The top times scan shift with these models, ``fru.shift.sdc`` and its own shift clocks of 5.0 ns.
In the earlier databases neither mode's models have an arc on ``scan_en``, which both modes hold by case
analysis. The functional models of ``fru_lp`` have arcs on ``scan_en``, since its mode ``func`` times it
(section 7), and its shift models have none. The budget of ``scan_en`` is given in section 5.

The SDC views keep the port budgets with a reference pin at the register nearest the mean clock arrival,
chosen on the extracted trees of the slow and fast corners, so one file serves a top at every corner. The
GDS carries no SRAM layout, so the chip merges the kit's SRAM views itself.

``make views-check`` and ``make eco-views-check`` read the views back. They check the netlist's ports, the
LEF's outline and pins, each mode's clocks and port delays, each SPEF's ports and the GDS's top cell. For
each mode and corner they check the Liberty's pins and arcs, its voltage and temperature against the kit's
cells, and the derates that it is marked with against those of the mode's constraints.

The report excerpts are written by ``make handoff-reports`` from a built layout and a sign-off run of it
that has ended. The target refuses a run whose DEF differs from the layout's. ``make handoff-eco-reports``
writes those of the parity database into ``doc/handoff/fru_eco/``. The base's excerpts in
``doc/handoff/fru/`` were written from run ``signoff-6``, and those of the parity database from run
``signoff-eco5``.

=====================  ==========================================================================
Excerpt                Content
=====================  ==========================================================================
``pin_order.txt``      every pin with its edge, layer and position, in edge order
``telemetry.txt``      each bit's pins, stage flops, driver and cross wire, and its segment delays
``timing.txt``         worst setup at SS and hold at FF in both modes, and the port budgets met
``ir_drop.txt``        analysed power, worst static drop per rail against the block's share, and
                       where it lies
=====================  ==========================================================================

9. Parity change
================

The parity change ("FRU specification and plan", section 11) adds even parity to bit 7 of every bucket entry,
generated on every write of the bucket table and checked on every read. A packet whose entry mismatches goes
to the effective spare engine, and every mismatch sets a status bit that can raise ``irq``. The change is
applied as an ECO of the routed base database, so the base cells keep their places, except those that the
run record lists as moved.

9.1 What the chip sees
----------------------

Ports, pin order, outline, supply straps, clocks, resets, port budgets, latency and throughput stay as in
the base block, so the hookup of sections 1 to 7 holds for the parity database. The chip sees the register
change below ("FRU interface specification", section 12), the chain lengths of section 7 and the figures that
sections 3 to 6 give for each database.

============  =========  ================================================================================
Register      Address    Change
============  =========  ================================================================================
SPARE_ENGINE  0x080      new, RW in the AXI domain, reset to ``ENGINES`` - 1 (27, and 31 in ``fru_lp``) by
                         ``rst_axi_n`` and kept by ``rst_n``, a write of ``ENGINES`` or more completes
                         with SLVERR
STATUS        0x010      bit 6 PARITY_ERROR, set by every mismatch, cleared by writing 1
IRQ_ENABLE    0x014      bit 6 enables PARITY_ERROR on ``irq``
============  =========  ================================================================================

Software that never writes SPARE_ENGINE gets engine ``ENGINES`` - 1 as the configured spare, or the first
live engine after it.

9.2 Change to the layout
------------------------

The change is kept as a patch of the frozen RTL. ``make eco-parity`` compares the synthesized netlists
with and without it, copies the logic of every changed register, macro or port input into the routed base
database, and then places, repairs and routes the new cells with the unchanged base cells held. The figures
below are from the ECO stage's run record of the layout that run ``signoff-eco5`` checked.

========================================  =======
Figure                                    Value
========================================  =======
Changed register, macro and port inputs   311
Cells added                               3,336
Cells removed                             955
Cells resized                             790
Base cells moved                          1,005
Nets routed again                         6,832
New gates and registers                   1,986
New gates and registers on spare cells    79
New registers                             64
Clock leaf buffer copies                  7
========================================  =======

The frozen-layout check of run ``signoff-eco5`` counts the change against the base DEF by instance name and
finds 3,339 cells added, 958 removed, 790 resized, 1,004 moved and 9,305 nets with other wires. The three
spare flops that became new registers take the register's name, so that check counts each as one cell
removed and one added, and the one of them that the ECO also moved is therefore not among the moved cells.
Its count of nets takes in every net whose wires differ from the base DEF, new and removed nets included,
where the run record counts the nets that the edit routed again. The goals check of the run counts 2,381
added cells, its 95,552 placed cells less the base's 93,171, and 64 new registers.

A reader who compares the two DEFs by name finds 1,004 base cells at a new place. Of these, 429 were
resized by a repair, and 572 of the other 575 stand within 5 um of a new or resized cell in their row,
having been shifted for it. Of the 958 base names that are gone, 941 are gates left without a load by the
rewired ends, 14 are buffers and inverters that the repairs took out, and 3 are the renamed spare flops.
"Closure of the parity ECO", section 3.1, gives the breakdown.

The spare cells used by island are listed below. A spare cell serves only where a new gate's function and
place match one, so most new cells stand beside the logic they serve.

===============================  ===========  ===========
Island                           Spares used  New cells
                                              nearest
===============================  ===========  ===========
beside the bucket table          32 of 89     1,500
beside the walk                  44 of 352    1,030
by the registers                 1 of 70      726
east of the array                2 of 240     157
===============================  ===========  ===========

The 64 new registers are the threshold flops and effective spare of ``fru_spare`` (34), ``spare_mask`` and
``ret_flags`` of ``fru_failover`` (18), SPARE_ENGINE, STATUS bit 6, IRQ_ENABLE bit 6 and the event flops of
``fru_regs`` (10), the owner parity flop of ``fru_lookup`` and the held mismatch of ``fru_egress``. A new
register that stands more than 20 um from its clock leaf's buffer takes a copy of that buffer, fed from
the same net.

9.3 Parity database in sign-off
-------------------------------

Run ``signoff-eco5`` checked the parity database against the base database as well as on its own and
ended with the verdict line given at the top of this note. All 29 checks that apply passed. They are lock,
design, size, structure, placement, macros, grid, routing, crossings, frozen, equiv, rtl, bench, coverage,
mutants, gatesim, lvs, drc, parasitics, corners, electrical, slack, clocks, sdc, constrained, exceptions,
power, ir and goals. Antenna does not apply because the kit has no antenna rules. Rebuilt, levels and
faults do not apply because the configuration lists no rebuilt view, no hardened block among the macros and
no fault, and record does not apply because it writes the run's figures without comparing them.

The frozen-layout check found 0 changes of ports, pins, pin order and outline and no placement change beyond
those listed, and the parasitics check found all 98,204 loaded nets fully annotated at every corner.
Earlier runs of the parity ECO had missed on the frozen-layout check (two spare flops renamed to new
registers), on parasitics (new names without escapes), on setup at ``eg_ready`` by 0.4 ps and on a SPEF
error from two names escaped twice. These were fixed before this layout was built, and the record of the
fixes is in "Closure of the parity ECO", sections 4 and 5.

10. Page prefetch change
========================

The page prefetch change ("FRU specification and plan", section 13) fixes a fault of both 1.0 databases:
back-to-back 1-beat packets that arrive while every free page of one parity is in use can be given a page
that another packet still holds, and a replay can then send wrong data ("FRU interface specification",
section 13.1). The third database, ``fru_eco2``, is the parity database after this change, applied by
``make eco-prefetch`` as a metal-only ECO.

10.1 What the chip sees
-----------------------

Ports, pin order, outline, supply straps, clocks, resets, registers, port budgets, latency and the
throughput of the rated range are those of the parity database, and so is every figure of sections 1 to 7
given for it, except where section 10.3 gives another. Between packets ``in_ready`` may now stay low for a
cycle while the page prefetch catches up, which happens only while every free page of one parity is in use.
Back-to-back packets of one beat then get one beat every second cycle, and packets of two beats and more
keep their full rate ("FRU interface specification", section 13.2). The scan chains are those of the parity
database, since the change adds no register.

10.2 Change to the layout
-------------------------

The check is synthesized alone onto the masters of the spare cells and mapped onto 14 free spares of the
island by the register block (5 NAND2, 4 NOR2, 2 AO22 and 3 inverters). It reads the inverted outputs of
12 registers of the page and ingress units and drives the one functional load of the ``pages_room``
register in its place. Only the nets that the gates touch are routed again. A reader who compares the DEF
of ``fru_eco2`` with that of the parity database finds every cell, fill included, at the same place with
the same master, and these differences:

=================================================  =======
Difference                                         Count
=================================================  =======
Spare cells whose pins moved from the tie net      14
New nets (the room net and 13 between the gates)   14
Nets with other connections and wires (12          13
register outputs and the island's tie net)
Cells added, removed, moved, turned or given       0
another master, fill and taps included
Supply nets changed                                0
=================================================  =======

The changed nets run on M1 (pin access) to M7: all 27 touch M1 and M2, 25 M3, 16 M4, 13 M5, 12 M6 and 8
M7. The long ones are the register outputs and the room net, which cross the 50 to 100 um between the
registers and the island. ``make eco2-changes`` reads these differences from the two DEFs and fails if a
cell or a supply net changed or if the changed nets are not the stage's own list. The layout runs that led
to this stage are in "Closure of the prefetch ECO".

10.3 Prefetch database in sign-off
----------------------------------

Run ``signoff-eco2-1`` (``make -j2 signoff-eco2`` on a clean clone of commit 8c99ac0 with an empty build
folder, which rebuilt all three layouts) gave SIGNOFF PASS fru_eco2: 29 passed; not applicable: antenna,
rebuilt, levels, faults, record. It checked the database against the parity database's DEF as well as on
its own (keep: ports, pins, pin order, outline, placement and base layers): 0 changes in each, 0 cells
added, removed, resized or moved, and 27 nets routed again. The own checks of the level, run after it, all
passed. The figures that differ from the parity database are below; every other figure of sections 1 to 7
given for the parity database holds for this one too, in that run. The extra load on the ingress stage's
valid register, which the check reads 50 um away, takes the page count's path from it to +1.0 ps at SS.

=================================  ======================  ===================================
Figure                             Parity database         Prefetch database
                                   (``signoff-eco5``)      (``signoff-eco2-1``)
=================================  ======================  ===================================
Setup slack, ``func``, SS / TT     +7.4 / +76.4 ps         +1.0 / +75.4 ps
Worst setup path at SS             ``in_valid`` to the     ``u_ingress.s1_valid`` to
                                   ingress clock gate      ``u_pages.free_count[9]``
Hold slack, ``func``, SS / TT      +11.5 / +6.2 ps         +11.3 / +6.1 ps
Port skew, ``clk``                 19.0 ps                 18.9 ps
Synthesized cells (whole RTL)      76,640                  76,955
=================================  ======================  ===================================

FF setup (+111.3 ps) and hold (+1.8 ps), shift mode, IR drop (VDD 11.41 mV, inside the block's share by
0.25 mV; VSS 11.85 mV, outside it by 0.18 mV, as in the parity database), power (353.6 mW), clock slew
and the ``clk_axi`` skew are those of the parity database to the figure given there. The report excerpts
of this database are in ``doc/handoff/fru_eco2/``, written from the rebuilt layout and run
``signoff-eco2-1``. Its views are built by ``make eco2-views`` into ``build/eco2/final/``, with the same
names and contents as the parity database's views of section 8.

11. Gated SRAM clocks
=====================

The fourth database, ``fru_lp``, puts a clock gate in front of 39 of the 40 SRAMs ("FRU specification and
plan", section 14) and is implemented again from synthesis at the same floorplan. It is meant for tape-out
in place of the prefetch database. Its function is that of the prefetch database with the changes of
release 1.3 ("FRU specification and plan", section 14.8). The figures of sections 11.1 and 11.2 were read
from run ``signoff-lp-3``, which checked the database of release 1.2, built at ``ENGINES`` = 28 with the
function of the prefetch database. Section 11.3 gives those of release 1.3's database, from its release
run ``signoff-lp-6``; use them with that database.

11.1 What the chip sees
-----------------------

Ports, pin shapes and pin order, the outline, the supply straps, clocks, resets, port budgets, latency and
the throughput of the rated range are those of the prefetch database. Sign-off's frozen check holds the
database to the prefetch DEF's ports, pins, pin order and outline. The function at the ports differs from
that of section 10 as "FRU interface specification", section 14, gives, and the registers are those of the
prefetch database at the ``ENGINES`` of section 1. Its bench is that of the prefetch database with the
runs and the expectation that release 1.3 adds ("FRU interface specification", section 11). The scan
chains are stitched anew, 32 chains entered and left at the same ports, with 729 or 730 flops each in
release 1.2. In mode ``shift`` every SRAM clock runs as before, since each gate's test enable is
``scan_en``, and mode ``func`` times ``scan_en`` (section 7).

What changes for the chip is the power, the drop, and the timing figures that the new layout gives:

=================================  ======================  ===================================
Figure                             Prefetch database       Gated database
                                   (``signoff-eco2-1``)    (``signoff-lp-3``)
=================================  ======================  ===================================
Power, workload at TT              353.6 mW                206.0 mW
of it in the SRAMs                 306.1 mW                159.4 mW
Static drop, VDD / VSS             11.41 / 11.85 mV        8.23 / 8.21 mV
Setup slack, ``func``, SS          +1.0 ps                 +19.5 ps
Hold slack, ``func``, FF           +1.8 ps                 +3.7 ps
Port skew, ``clk`` / ``clk_axi``   18.9 / 9.8 ps           31.7 / 1.6 ps
Clock slew at TT                   30.9 ps                 25.0 ps
=================================  ======================  ===================================

The drop on both rails is inside the block's share of 11.67 mV (section 3), so the chip's grid keeps its
0.83% down to the M9 straps. The power goal of the level was at most 227 mW and its drop goal 11.67 mV,
both set from the plan before the first sign-off run.

The clock-to-output figures of the timing views move with the new trees, so the views of this database must
be used with it, not those of the prefetch database. ``make lp-outputs`` compares the two sets of views
(functional mode, at a clock slew of 20 ps and a load of 5 fF, built from the DEFs of the two sign-off
runs), in ps:

==========  =====  ==========================  ==========================  ==========================
Outputs     Ports  SS late, worst              SS early, best              FF early, best
                   (prefetch / gated)          (prefetch / gated)          (prefetch / gated)
==========  =====  ==========================  ==========================  ==========================
``axi_*``   41     492.8 / 493.6 (+0.8)        402.6 / 409.5 (+6.9)        229.1 / 233.0 (+3.9)
``eg_*``    303    593.0 / 582.4 (-10.6)       427.4 / 409.0 (-18.4)       251.4 / 241.7 (-9.7)
``in_*``    1      593.6 / 550.6 (-43.0)       511.9 / 465.6 (-46.2)       292.2 / 274.1 (-18.1)
``irq``     1      477.6 / 485.5 (+7.8)        413.3 / 421.5 (+8.2)        236.4 / 239.9 (+3.6)
``scan_*``  32     735.7 / 733.0 (-2.6)        413.4 / 425.8 (+12.4)       242.4 / 249.3 (+6.9)
``tel_*``   320    533.0 / 502.9 (-30.1)       393.7 / 382.8 (-10.9)       231.6 / 228.8 (-2.8)
==========  =====  ==========================  ==========================  ==========================

Every output still meets its budget inside the block, whose minimum output delay is 0 ps. A receiver at the
top that was closed for hold against the prefetch views loses up to 9.7 ps at FF on ``eg_*``, 18.1 ps on
``in_ready`` and 2.8 ps on ``tel_n_out``, and must be timed again with these views.

11.2 Layout
-----------

Each gated SRAM's clock pin is driven by the SRAM clock buffer, which follows the SRAM's own gate on the
net of the nearest register leaf. At SS on sign-off's extraction (``make clock-arrivals``) the SRAM clocks
arrive 12.8 to 90.1 ps after the mean arrival at the registers (mean 39.9 ps), against 9.2 to 63.3 ps
(mean 28.8 ps) in the prefetch database, and their input hold is padded for it (release 1.2). The port
skew of ``clk``, 31.7 ps against the limit of 32 ps at SS in release 1.2, came from the register trees. In
release 1.3 a feeding net of the register tree takes two SRAM gates at most, and its buffer is sized up
to 50 ps of slew at SS, since seven gates on one net had clocked that net's registers 42.8 ps after the
mean; the port skew of ``clk`` is 24.5 ps at SS. The layout runs and settings are in "Closure of
the gated-clock derivative". Its views are built by ``make lp-views`` into ``build/lp/final/``, with the
names and contents of section 8, and the report excerpts are in ``doc/handoff/fru_lp/``, written from the
layout of release 1.3 and run ``signoff-lp-6``.

11.3 Release 1.3
----------------

The database of release 1.3 (DEF 73eae0ea7cb4) is signed off by run ``signoff-lp-6`` ("Closure of the
gated-clock derivative", section 5.7), which gives the figures below. Its report excerpts in
``doc/handoff/fru_lp/`` are written from that run.

=====================================  ===============================================
Figure                                 Release 1.3 (``signoff-lp-6`` unless named)
=====================================  ===============================================
``ENGINES``                            32
Setup slack, ``func``, SS / TT / FF    +24.3 / +110.4 / +151.3 ps
Hold slack, ``func``, SS / TT / FF     +3.5 / +6.6 / +3.7 ps
Setup slack, ``shift``, SS             +2,184.7 ps
Static drop, VDD / VSS                 8.39 / 8.25 mV (1.20% / 1.18%)
``scan_en``, setup at SS / hold at FF  +67.6 / +32.1 ps (25,354 scan enable pins)
Power, workload at TT                  205.2 mW (159.3 mW in the SRAMs)
Port skew, ``clk`` / ``clk_axi``, SS   24.5 / 3.6 ps
Clock slew at TT                       24.0 ps
=====================================  ===============================================

The drop on both rails is inside the block's share of 11.67 mV. ``scan_en`` reaches its latest scan flop or
clock gate about 400 ps after the registers' mean clock arrival at SS (its 64 ps budget and about 340 ps
of the tree that the layout builds for it), and the functional views of this database carry its arcs. Its
figures are the worst of sign-off's timing over the paths that start at ``scan_en`` (the SE pins of the
scan flops and the test enables of the clock gates). The egress output buffer stands in a fenced strip in
front of the ``eg_*`` pins, and a BUFx16f drives each telemetry crossing.

The clock-to-output figures of release 1.3's views differ from release 1.2's, since the trees and the
read paths of 32 engines are new. ``make lp-outputs``, run on views of DEF 73eae0ea7cb4 against the
prefetch database's, gives in ps (functional mode, clock slew 20 ps, load 5 fF):

==========  =====  ==========================  ==========================  ==========================
Outputs     Ports  SS late, worst              SS early, best              FF early, best
                   (prefetch / gated)          (prefetch / gated)          (prefetch / gated)
==========  =====  ==========================  ==========================  ==========================
``axi_*``   41     492.8 / 628.4 (+135.6)      402.6 / 418.8 (+16.2)       229.1 / 241.5 (+12.3)
``eg_*``    303    593.0 / 576.7 (-16.2)       427.4 / 414.9 (-12.5)       251.4 / 252.9 (+1.5)
``in_*``    1      593.6 / 558.2 (-35.4)       511.9 / 473.4 (-38.4)       292.2 / 281.6 (-10.6)
``irq``     1      477.6 / 552.9 (+75.3)       413.3 / 476.1 (+62.8)       236.4 / 274.1 (+37.8)
``scan_*``  32     735.7 / 769.4 (+33.7)       413.4 / 416.7 (+3.3)        242.4 / 248.4 (+6.0)
``tel_*``   320    533.0 / 521.5 (-11.5)       393.7 / 396.0 (+2.3)        231.6 / 240.1 (+8.5)
==========  =====  ==========================  ==========================  ==========================

Every output meets its budget inside the block (sign-off's slack check). The register read data and
``irq`` come later than in the prefetch database, by up to 135.6 ps at SS, within their 600 ps budget on
``clk_axi`` (1,280 ps); a receiver at the top that was closed against the prefetch views must be timed
again with these views, and one closed for hold loses up to 10.6 ps at FF on ``in_ready``.

