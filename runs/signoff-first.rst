===============================
First whole sign-off run
===============================

The first whole run of the sign-off command judged the layout of ``route-4`` (``ENGINES`` = 28,
flow at commit 042398c), saved to its own folder and named by the layout variable
(``signoff run signoff/fru.toml -D layout=build/snap28 -j 6``). It ran for about 60 minutes and was
stopped before it ended, because the session's time ran out. The checks that had finished are
given below, and the rest were not judged.

The table gives the verdict of each finished check.

===========  =========  ==========================================================================
Check        Verdict    Figure or cause
===========  =========  ==========================================================================
lock         pass
design       pass
size         pass
placement    pass
crossings    pass       clk and clk_axi related, left to timing
lvs          pass       metal and vias traced to the cells' pins (the kit has no LVS deck)
equiv        pass       final netlist against the synthesized one, scan_en at 0
parasitics   pass
corners      pass
power        pass       activity from the workload run; SRAM power is an estimate
coverage     pass
bench        pass       all 12 runs on the RTL
rtl          pass       final netlist against the RTL; 12 of 73,319 points rest on 20,000 random cycles
macros       pass
routing      pass       the router's checker, opens, shorts, pins inside the die
gatesim      pass       every run on both netlists, from random and all-ones starts
structure    fail       19 unread AXI4-Lite inputs not listed under [[allow]]
grid         fail       102 supply pins of the lockup latch and 50 spare cells on no net
electrical   fail       14 pins over the 320 ps slew limit, worst 336 ps, all hold buffers
slack        open       setup func SS -59.7 ps (107 endpoints, 1.97 ns); hold SS -0.2 ps, FF -6.1 ps
ir           error      the current of the unconnected spare cells could not be counted
antenna      N/A        the kit has no antenna rules
===========  =========  ==========================================================================

Not judged, since the run was stopped: drc, clocks, sdc, constrained, exceptions, mutants, goals,
faults and record. (sdc, constrained and exceptions pass in the early run of every CI landing, and
mutants in CI's function run.)

Causes and fixes
================

The grid and ir faults had one cause. The scan stitching made the lockup latch, and the placement
stage made the spare cells, in the database after the grid's supply connection. The placement stage
now connects their supplies again (commit eb07d4a). A run of the grid and macros checks alone on
the rebuilt layout passed both (``make layout-checks``, 7 of 7 and 15 of 15 items), and CI now runs
them on every landing.

Sign-off's setup slack at the slow corner, -59.7 ps, is 43 ps better than the router's own figure
for the same layout (-102.8 ps). The late endpoints are the same: the enables of the egress FIFO's
per-entry clock gates (``u_egress.g_fifo[].u_gate.u_icg/ENA``), from the failover unit's retained
owner. The hold misses are at the retention SRAMs' data inputs, by 0.2 ps at SS and 6.1 ps at FF.

Every miss stands in ``signoff/pending`` with its figure.
