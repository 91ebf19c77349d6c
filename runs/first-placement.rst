================
First placement
================

The first placement took the netlist at ``ENGINES`` = 32 through the floorplan, the scan swap,
global placement, chain stitching, repair and detailed placement (``make place``). The die came
out at 294.84 x 221.13 um (4:3) for 13,354 um2 of cells after the scan swap and 26,334 um2 of
macros, 61.9% of the core. The floorplan check passed on this layout, and the early sign-off run
(``signoff run signoff/fru.toml --early``) passed lock, placement, sdc, constrained and
exceptions.

The table compares the two placements of this run's day. The first had the SLVT flops left out of
the scan swap, since the swap matched LVT masters only.

==========================  ==============  ================
Figure                      Swap LVT only   Swap every Vt
==========================  ==============  ================
Flops swapped               22,652          23,749
Worst slack, clk (ps)       -328.8          -380.2
Total negative slack (ns)   -880.9          -404.2
Worst hold, ideal (ps)      -5.4            -5.0
Cell area with macros       40,864          40,871
==========================  ==============  ================

The worst paths are in the RTL, not in the floorplan: the 1024:1 start-page selection of the
scoreboard (-380 ps), the failover walk's stack count behind a 32:1 select of window pointers
(-261 ps), and the acknowledgment bitmap update behind the message decode (-220 ps). Each has a
proposed pipeline change in the RTL. The telemetry paths met, with the north stage's
input slew at 306 ps against the 320 ps limit, by the placement's wire estimate.

Open: the placed worst slack on clk is far from the -32 ps target until the RTL changes land.
The telemetry fences first filled the whole south and north bands, and the placer kept every
other cell out of them, so they were cut to 16-row strips along the edges.

Placement on the revised RTL
============================

Run ``place-3`` placed the RTL of the second count (clock gates of the slot registers replaced by
enables, several units pipelined). The worst slack on clk rose from -375.6 to -196.8 ps, but
8,559 endpoints still miss -32 ps. The groups below come first, all in the RTL's logic depth:

============================================  ==========  =========
Endpoint group                                Worst (ps)  Endpoints
============================================  ==========  =========
``u_failover.completed_count``                -196.8      16
``u_lookup.read_bucket``                      -168.0      9
``u_failover.hold_entries``                   -167.2      9
``u_scoreboard.g_window[].acked``             -162.1      1,024
``u_scoreboard.g_window[].g_slot[].page``     -156.1      6,847
``u_regs.read_value``                         -146.1      23
``u_lookup.u_table.u_macro`` (address)        -132.5      8
============================================  ==========  =========

One group comes partly from the floorplan: the remap scan's write to the bucket table starts in
the failover logic east of the array and ends at the table west of it, with about 130 ps of wire
and repeaters after 15 logic levels. A register stage on the west side, in the lookup unit's
table port, would take the wire out of the logic's cycle.
