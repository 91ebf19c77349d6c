.. ==============================================================
.. integration.rst
.. What chip integration needs from the FRU
.. ==============================================================

==========================
FRU integration notes
==========================

The FRU is delivered as one hard block, ``fru``, placed once per 400 Gb/s port between the port's parser
(west) and the inspection-engine fabric (east). The chip's 320-bit telemetry bus passes through it from
south to north. The signal behaviour at every port is given in "FRU interface specification". This note
gives what the chip needs to place, connect, clock, reset and power the block.

The layout has not been built yet. The outline, pin positions and views below are planned, and the block's
LEF will be the reference for them once it exists.

1. Outline and pins
===================

The outline is a 4:3 rectangle. Its planning estimate is 304.56 x 228.42 um ("FRU specification and plan",
section 9.1), and the outline is frozen at RTL freeze from the first synthesis. The block uses M1 to M7 for
signals and carries its own M8 and M9 power straps, so the chip routes no signal over it.

Every port sits on the edge given in the table below. Pins on the west and east edges are on M4, those on the
south and north edges on M5. Each bus keeps bit order within its group, and the block's LEF gives the exact
positions.

======  ================================================================================================
Edge    Pin groups
======  ================================================================================================
West    buses ``in_tuple``, ``in_data`` and ``in_keep``, and the group ``in_valid``, ``in_last``, ``in_ready``
East    buses ``eg_data``, ``eg_keep``, ``eg_engine``, ``eg_seq``, ``msg_ch0`` and ``msg_ch1``, and the group
        ``eg_valid``, ``eg_ready``, ``eg_last``, ``eg_replay``
South   ``tel_s_in[319:0]``, bit 0 at the west end
North   from west to east: ``scan_en``, ``scan_in``, ``scan_out``, then ``tel_n_out[319:0]`` (bit 0 at the
        west end), then ``clk``, ``clk_axi``, ``rst_n``, ``rst_axi_n``, then the AXI4-Lite ports and ``irq``
======  ================================================================================================

Every input is timed as driven by a ``BUFx2_ASAP7_75t_L`` and every output as loaded with 5 fF. The port
budgets that the chip must meet on its side are external delays from the mean clock arrival at the block's
registers, as the table below gives. Minimum delays are 0 ps.

====================================  ============  =================
Ports                                 Budget (ps)   Clock
====================================  ============  =================
``in_*``                              260           ``clk``
``eg_*``                              330           ``clk``
``msg_ch0``, ``msg_ch1``              320           ``clk``
``tel_s_in``, ``tel_n_out``           320           ``clk``
AXI4-Lite, ``irq``                    600           ``clk_axi``
``rst_n``                             320           ``clk``
``rst_axi_n``                         640           ``clk_axi``
``scan_*`` (mode ``func``)            64            ``clk``
every port (mode ``shift``)           2,000         both clocks
====================================  ============  =================

2. Telemetry through-bus
========================

``tel_n_out[i]`` equals ``tel_s_in[i]`` of exactly two ``clk`` cycles earlier, on every cycle, through
either reset. The two pipeline stages inside the block take no reset, so after ``clk`` starts
``tel_n_out`` is unknown for its first two cycles. The bus has no enable and no clock gate.

``tel_s_in[i]`` and ``tel_n_out[i]`` stand at the same x, in bit order with bit 0 at the west end and one
bit every 0.576 um, so the chip's bus passes straight through. The 320 pins of each edge span 184.3 um and
are centred on the centre line of the retention array, which stands 18.88 um west of the die's centre.
Inside the block, stage one sits in the south band and stage two in the north band, and the wire between
them crosses the array. Each pin-to-stage segment is budgeted at 320 ps outside the block, so the chip's
flop before ``tel_s_in`` and after ``tel_n_out`` must reach the pin within 320 ps of its clock.

3. Clocks
=========

``clk`` runs at 1.5625 GHz (640 ps) and ``clk_axi`` at 781.25 MHz (1,280 ps). Both are divided from one
source outside the block, and every rising edge of ``clk_axi`` must coincide with a rising edge of ``clk`` at
the pins. The block times paths between the two clocks as single-cycle paths of 640 ps and assumes no skew
between the two pins, so any skew the chip adds between them must be covered in the chip's own timing.
Setup uncertainty is 20 ps and hold uncertainty 8 ps on both clocks. In mode ``shift`` both clock ports run
at 200 MHz (5.0 ns) with ``scan_en`` high.

4. Resets
=========

Both resets are active low, synchronous and registered at the north edge. The minimum lengths are given in
the table below.

=============  ======================  ===============================================================
Reset          Minimum length          After release
=============  ======================  ===============================================================
``rst_n``      8 ``clk`` cycles        ``in_ready`` stays low while the bucket table initialises
                                       (about 260 ``clk`` cycles)
``rst_axi_n``  4 ``clk_axi`` cycles    the first AXI4-Lite access is accepted, ready may rise later
=============  ======================  ===============================================================

Each reset may be asserted alone or with the other. What each does is given in "FRU interface
specification", section 2.

5. Power
========

The block's supply pins (VDD and VSS) are its M9 straps, and the chip's grid joins them there. The block's
own grid runs from M1 to M9.

The static drop limit is 2.5% of 0.63 V, 15.75 mV per rail at the slow corner. The block's analysis takes
ideal sources at its M9 straps, so the chip's drop from its supply down to those straps adds to the block's
own. The block is planned to use at most 10.5 mV per rail, which leaves 5.25 mV per rail for the chip's grid
above the block. The 40 SRAM macros draw about 132 mW (210 mA), 112 mW of it over the retention array in the
middle of the block. The cells' power will be taken from the testbench's workload activity after the first
layout and is not known yet.

6. Views
========

The views below are planned, built by make from the repository's own checkout into the flow's build
folder, ``build/fru/``. None is delivered yet.

=========  =====================================================================
View       Content
=========  =====================================================================
GDS        full layout, macros merged
LEF        abstract with pins, obstructions on M1 to M7 and the M9 supply straps
Liberty    timing model at the kit's SS, TT and FF corners
Netlist    routed Verilog netlist with the scan chains stitched
SPEF       extracted parasitics of the routed block
SDC        constraints for modes ``func`` and ``shift``
=========  =====================================================================

The timing and IR-drop reports, the pin order as placed and the through-bus placement are handed over with
the base database, and again with the database of the parity change.

7. Not yet delivered
====================

No synthesized netlist, layout, view or report exists yet. The outline, pin positions and IR share above
are planned figures. The parity change of the bucket table (a new SPARE_ENGINE register at 0x080 and STATUS
bit 6, "FRU interface specification", section 12) exists as a change of the RTL and the testbench, which
passes the testbench's runs. Its layout is not built. It keeps the outline, pins and targets of the base
block.
