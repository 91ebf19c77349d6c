=====================================
Full flow on the pipelined RTL
=====================================

These runs took the RTL at commit 8ea6f54, with uncommitted edits of the failover and
register units then in the working tree, through every stage from synthesis to the hand-off views
(``make route gds views check-floorplan check-floorplan-fails``), at ``ENGINES`` = 32. The whole
flow took about seven minutes on 8 threads. The synthesized netlist grew to 81,693 cells, so the
die, derived from it, grew to 299.16 x 224.37 um (61.9% starting utilization).

Hold repair after the clock trees was allowed the kit's hold buffers (HB1 to HB4), which the
platform bars with the other fractional-drive cells. The table compares the hold repair of the
clock-tree stage before and after; the RTL also changed between the two runs, so the endpoint
counts differ.

=======================================  =============  ================
Figure                                   BUFx2 and x4   Hold buffers
=======================================  =============  ================
Hold endpoints repaired                  4,421          5,406
Cells inserted                           14,384         11,326
Cell area with macros after repair       44,082         43,372
=======================================  =============  ================

The table gives the stages of this run.

==================================  ===========  ===========  ===========
Figure                              place-4      cts-6        route-2
==================================  ===========  ===========  ===========
Worst setup slack, clk (ps)         -129.6       -174.1       -180.8
Total negative slack (ns)           -63.5        -116.6       -131.4
Worst hold slack (ps)               -5.0 ideal   0.0          0.0
Endpoints below -32 ps              651
Standard cells (no tap or fill)     92,035                    110,755
Router violations                                             0
Global route overflow                                         0
==================================  ===========  ===========  ===========

The floorplan check passed on the placed layout, with 32 chains of 765 and 766 flops, and failed
on the copy with one macro turned to R180, as it must. The early sign-off run on the placed DEF
(``signoff run signoff/fru.toml --early build/fru/place/fru.def``) gave SIGNOFF PARTIAL with lock,
placement, exceptions, constrained and sdc passing (105,460 timed endpoints, 2 exceptions). Its
placement item judged place-4's 92,035 cells; the placement of ``place-5`` rewrote the DEF while
the run's later items were reading it, so those may have read either layout.

The slack lost from placement to the trees comes mainly from clock-gate enables: a gate sits part
way down its tree, so its enable has about 100 ps less time than a flop's data. The placed worst
slack is still 98 ps short of the -32 ps target, and every path group below the target is in
the RTL's logic depth (the hash, the egress head register, the counters, the link chase), which
have proposed RTL changes.

A later placement (``place-5``) on commit a72e5f0 with uncommitted egress edits then in the
working tree gave -200.2 ps and 65.2 ns of negative slack, led by the same egress head register
and the failover's hold-queue entry count; the committed layout picture comes from this run.
