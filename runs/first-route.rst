=============
First routing
=============

The first routing took the clock-tree database of run ``cts-4`` through global routing on M2 to
M7, setup and hold repair on global-route parasitics, fillers and detailed routing
(``make route``), then merged the GDS with the kit's cell layouts (``make gds``).

The first attempt stopped at the fillers, since only LVT fillers were named and the SLVT cells'
implant needs its own (``DPL-0050``). With fillers of both flavours the detailed router ended at
29 M4 spacing violations that no iteration removed. All lay where two SRAMs were stacked without
a gap: the clock pin at the top edge of one macro stood too close to the macro above. The
floorplan now sets stacked SRAMs 1.08 um apart (``stack_gap``).

The table gives the routed result.

=================================  ==========
Figure                             route-1
=================================  ==========
Router violations                  0
Global route overflow              0
Worst setup slack, clk (ps)        -140.3
Total negative slack (ns)          -435.0
Worst hold slack (ps)              0.0
Standard cells (no tap or fill)    102,241
Hold buffers added at routing      6,626
=================================  ==========

The slack figures are the router's own, from its extraction at the slow corner; no sign-off run
was made on this database. The GDS carries the SRAMs as their LEF abstracts, since the kit ships
no layout for them. Setup is still missed by the RTL's paths, which the placement records list.
