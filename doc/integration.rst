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

The base database is the layout of commit 1753db9, built at ``ENGINES`` = 28 with the outline frozen at RTL
freeze ("FRU specification and plan", section 12). Its figures come from the whole sign-off run of commit
78c725a, which rebuilt exactly the same layout from the repository (its DEF has the same digest) and ended
with SIGNOFF PASS in both modes at every corner. The report excerpts in ``doc/handoff/fru/`` were written
from that layout and run, and name both in their first line.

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
and no parameter. ``ENGINES`` is fixed at 28 in the layout. Every port must be connected. The block does
not read ``axi_awprot``, ``axi_arprot``, bits 1 and 0 of ``axi_awaddr`` and ``axi_araddr``,
``axi_wdata[31:24]`` and ``axi_wstrb[3]``, so these may be tied. An instance looks as follows, with the
buses shortened. ::

   fru u_fru_port0 (
       .clk (clk_core), .clk_axi (clk_reg), .rst_n (rst_core_n), .rst_axi_n (rst_reg_n),
       .in_valid (...), .in_ready (...), .in_data (...), .in_keep (...), .in_last (...), .in_tuple (...),
       .eg_valid (...), .eg_ready (...), .eg_data (...), .eg_keep (...), .eg_last (...),
       .eg_engine (...), .eg_seq (...), .eg_replay (...), .msg_ch0 (...), .msg_ch1 (...),
       .tel_s_in (tel_bus_south), .tel_n_out (tel_bus_north),
       .axi_awvalid (...), ... , .axi_rresp (...), .irq (...),
       .scan_en (scan_en), .scan_in (scan_in_port0), .scan_out (scan_out_port0));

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

3. Power
========

The block's supply pins are its M9 straps, which run from y = 1.071 to 220.869 um. The chip's grid joins them
there.

=======  ======  =====  ===========  ===========================
Pin      Straps  Width  Pitch        x of the first and last
=======  ======  =====  ===========  ===========================
``VDD``  27      1.6    10.8         7.680 to 288.480
``VSS``  27      1.6    10.8         5.080 to 285.880
=======  ======  =====  ===========  ===========================

The static drop limit is 2.5% of the supply per rail. The block's analysis takes ideal sources at its M9
straps, so the chip's own drop down to those straps adds to the block's, and the limit is shared between
the two levels. The sign-off analysis takes a 0.70 V supply and the workload's power of 352.5 mW at the
typical corner, so the limit is 17.5 mV per rail. The table gives what the block uses and the share left for
the chip.

======  ==========  ==========  ==============================  =========================
Rail    Block (mV)  Block (%)   Worst point                     Chip's share
======  ==========  ==========  ==============================  =========================
VDD     11.41       1.63        descriptor macro ``g_desc[2]``   0.87% (6.09 mV)
                                of the east column
VSS     11.83       1.69        retention macro of bank 5,       0.81% (5.67 mV)
                                slice 2
======  ==========  ==========  ==============================  =========================

"FRU specification and plan", section 10, planned two thirds of the limit for the block. On VDD the block
stays within that share, and on VSS it uses 0.02% (0.2 mV) more, so the chip's share of VSS is 0.81% instead
of the planned 0.83%. The plan gave its figures at 0.63 V, the slow corner's supply, and the sign-off analysis
runs at 0.70 V, so the shares are compared in %. Each rail's worst point and the five worst instances are
given in ``doc/handoff/fru/ir_drop.txt``.

4. Clocks and resets
====================

``clk`` runs at 1.5625 GHz (640 ps) and ``clk_axi`` at 781.25 MHz (1,280 ps). Both must be divided from one
source outside the block, and every rising edge of ``clk_axi`` must coincide with a rising edge of ``clk`` at
the block's pins. Both clocks enter at the north edge, 0.096 um apart. The block times every path between
the two clocks as an ordinary single-cycle path of 640 ps and takes no skew between the two pins, so any
skew that the chip adds between them at the boundary must be covered in the chip's own timing. Setup
uncertainty is 20 ps and hold uncertainty 8 ps on both clocks.

Inside the block the two trees are balanced to the figures below, from the clock check of the same run.
The mean arrival is counted from the clock pin to the registers that face the ports, and the port budgets of
section 5 start from it.

===========  =====================  =====================  ============================
Clock        Mean arrival, SS (ps)  Mean arrival, FF (ps)  Port register skew, SS (ps)
===========  =====================  =====================  ============================
``clk``      327.6                  197.3                  14.7 (limit 32)
``clk_axi``  335.4                  191.1                  4.8 (limit 64)
===========  =====================  =====================  ============================

Both resets are active low, synchronous to their own clock and registered at the north edge. They may be
asserted alone or together, and the minimum lengths are given in the table below.

=============  ======================  ===============================================================
Reset          Minimum length          After release
=============  ======================  ===============================================================
``rst_n``      8 ``clk`` cycles        ``in_ready`` stays low while the bucket table initialises
                                       (at least 256 ``clk`` cycles)
``rst_axi_n``  4 ``clk_axi`` cycles    the first AXI4-Lite access is accepted, ready may rise later
=============  ======================  ===============================================================

What each reset does is given in "FRU interface specification", section 2.

5. Port budgets
===============

Every input is timed as driven by a ``BUFx2_ASAP7_75t_L`` and every output as loaded with 5 fF. The port
budgets are the external delays that the chip may use on its side, counted from the mean clock arrival at the
block's registers (section 4). Minimum delays are 0 ps at every port. The table gives the budgets of mode
``func`` and the worst slack that the sign-off run of commit 78c725a found on paths from or to each group.

==========================  ===  ====  ===========  ===========  ==============  =============
Ports                       Dir  Pins  Budget (ps)  Clock        Setup, SS (ps)  Hold, FF (ps)
==========================  ===  ====  ===========  ===========  ==============  =============
``in_*``, not ``in_ready``  in   394   260          ``clk``      +10.6           +9.4
``in_ready``                out  1     260          ``clk``      +170.4          +79.3
``eg_*``, not ``eg_ready``  out  303   330          ``clk``      +49.7           +60.3
``eg_ready``                in   1     330          ``clk``      +9.1            +24.4
``msg_ch0``, ``msg_ch1``    in   28    320          ``clk``      +63.8           +16.6
``tel_s_in``                in   320   320          ``clk``      +57.3           +11.2
``tel_n_out``               out  320   320          ``clk``      +118.4          +40.3
``rst_n``                   in   1     320          ``clk``      +21.5           +22.0
``scan_en``, ``scan_in``    in   33    64           ``clk``      +172.1          +12.8
``scan_out``                out  32    64           ``clk``      +166.2          +52.9
AXI4-Lite inputs            in   71    600          ``clk_axi``  +408.0          +5.4
AXI4-Lite outputs           out  41    600          ``clk_axi``  +524.0          +43.6
``irq``                     out  1     600          ``clk_axi``  +540.0          +49.6
``rst_axi_n``               in   1     640          ``clk_axi``  +447.8          +6.3
==========================  ===  ====  ===========  ===========  ==============  =============

In mode ``shift`` every port has a budget of 2,000 ps on both clocks. Over every path of the block, the worst
setup slack at SS is +9.1 ps in mode ``func`` (``eg_ready`` to ``u_egress.out_read[4]``) and +2,203.6 ps in
mode ``shift``, and the worst hold slack at FF is +1.5 ps in both modes. Every budget is met. The full table
is in ``doc/handoff/fru/timing.txt``.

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

==================  =================  ==========  =================
Segment             Worst delay (ps)   Room (ps)   Worst slack (ps)
==================  =================  ==========  =================
pin to stage one    176.4 (bit 30)     300         +57.3 (bit 20)
stage one to two    218.1 (bit 193)    620         +325.0 (bit 193)
stage two to pin    176.9 (bit 316)    300         +118.4 (bit 316)
==================  =================  ==========  =================

A segment's delay starts at the pin or at the launching flop's clock pin and is taken by the router's timer on
the layout's own SS parasitics. The room is the period less 20 ps of setup uncertainty and, at the pins, the
320 ps outside the block. The slacks are those of the sign-off run. Each ``tel_s_in`` pin reaches its
stage-one flop through its input buffer and 4 to 7 buffers that hold repair added. The cross wires are 211.5
to 224.7 um long, mostly on M7 (225 bits) or M5 (95 bits). Every bit's pins, flops, driver, wire and delays
are listed in ``doc/handoff/fru/telemetry.txt``.

7. Scan
=======

Every flop of the block is a scan flop in one of 32 chains. Chain i runs from ``scan_in[i]`` to
``scan_out[i]`` and holds 727 or 728 flops, 23,292 in all, as traced in the routed netlist. The SRAM macros
and the 50 spare flops are outside the chains. The chip connects the 32 chains to its own scan
controller or joins them to its chains.

In mode ``shift`` ``scan_en`` is high and both clock ports run at 200 MHz (5.0 ns) in phase. Every clock
gate's test enable is on ``scan_en``, so every gated clock runs during shift. The flops of the register
clock come first in chain 0, which then passes to the core clock through one lockup latch
(``scan_lockup_0``, a ``DLLx1_ASAP7_75t_L`` clocked by ``clk_axi``). No other chain crosses between the
clocks. In mode ``func`` ``scan_en`` must be held low. It reaches every flop, and its budget there is
64 ps, as for ``scan_in`` and ``scan_out``.

8. Views
========

The views are built by make from the repository, into ``build/fru/final/``, and are not kept in the
repository. ``make gds`` builds the layout and its GDS, and ``make views`` writes the others from the
routed database, one corner a session.

=========  ==================================  ====================================================
View       File                                Content
=========  ==================================  ====================================================
GDS        ``fru.gds``                         full layout, the kit's SRAMs as empty cells
LEF        ``fru.lef``                         abstract with pins, obstructions and supply straps
Liberty    ``fru.ss.lib``, ``fru.ff.lib``      timing model at the slow and the fast corner
Netlist    ``fru.v``                           routed Verilog netlist with the scan chains stitched
SPEF       ``fru.ss.spef``, ``fru.ff.spef``    extracted parasitics at each corner
SDC        ``fru.sdc``                         constraints of mode ``func``
=========  ==================================  ====================================================

No Liberty view is built at the typical corner. The constraints of mode ``shift`` are those of the
repository (``constraints/fru_shift.sdc``), and the GDS carries no SRAM layout, so the chip merges the
kit's SRAM views itself.

The report excerpts are kept in ``doc/handoff/fru/`` and written by ``make handoff-reports`` from a built
layout (``LAYOUT``, ``build/fru`` by default) and a sign-off run of it (``SIGNOFF_RUN``, ``build/signoff/fru``
by default). The same target writes the excerpts of another database into another folder (``OUT``).

=====================  ==========================================================================
Excerpt                Content
=====================  ==========================================================================
``pin_order.txt``      every pin with its edge, layer and position, in edge order
``telemetry.txt``      each bit's pins, stage flops, driver and cross wire, and its segment delays
``timing.txt``         worst setup at SS and hold at FF in both modes, and the port budgets met
``ir_drop.txt``        worst static drop per rail and where it lies
=====================  ==========================================================================

9. Parity change
================

The parity change ("FRU specification and plan", section 11) adds even parity to bit 7 of every bucket entry,
generated on every write of the bucket table and checked on every read. A packet whose entry mismatches goes
to a configured spare engine, and every mismatch sets a status bit that can raise ``irq``. The change is
planned as an ECO of the base database, with new cells in the spare islands and beside the logic they serve.

Ports, pin order, outline, clocks, resets, port budgets, latency and throughput stay as in the base block, so
the hookup of sections 1 to 7 holds for it. What the chip sees of the change is the register change below
("FRU interface specification", section 12).

============  =========  ================================================================================
Register      Address    Change
============  =========  ================================================================================
SPARE_ENGINE  0x080      new, RW in the AXI domain, reset to ``ENGINES`` - 1 by ``rst_axi_n``
STATUS        0x010      bit 6 PARITY_ERROR, set by every mismatch, cleared by writing 1
IRQ_ENABLE    0x014      bit 6 enables PARITY_ERROR on ``irq``
============  =========  ================================================================================

The database of the parity change has not been built, so none of the figures of this note applies to it. Its
views and excerpts are to come from the same make targets, with the excerpts in their own folder.
