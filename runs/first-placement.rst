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
proposed pipeline change for the RTL's author. The telemetry paths met, with the north stage's
input slew at 306 ps against the 320 ps limit, by the placement's wire estimate.

Open: the placed worst slack on clk is far from the -32 ps target until the RTL changes land.
The telemetry fences first filled the whole south and north bands, and the placer kept every
other cell out of them, so they were cut to 16-row strips along the edges.
