=================================
Routing at 28 engines
=================================

The RTL of commit 3b1134e (``ENGINES`` = 28) was taken from the placement of ``place-7`` through
the clock trees, routing, the GDS merge and the hand-off views (``make route gds views``, flow at
commit 042398c, 8 threads, 5 minutes for the stages that changed). Its final DEF, GDS and netlist were
saved for the first whole sign-off run.

The table gives the stages.

==================================  ===========  ===========  ===========
Figure                              place-7      cts-8        route-4
==================================  ===========  ===========  ===========
Worst setup slack, clk (ps)         -8.1         -70.3        -102.8
Total negative slack (ns)           -0.03        -3.40        -8.80
Worst hold slack (ps)               -2.5 ideal   0.0          0.0
Standard cells (no tap or fill)     83,353                    101,864
Hold buffers                                                  16,045
Router violations                                             0
Design area with macros (um2)                    42,239       42,497
==================================  ===========  ===========  ===========

The worst routed endpoints are the enables of the egress FIFO's per-entry clock gates, as at 32
engines: the gates sit up the tree from their registers, so their enables have about 100 ps less
time (``u_egress.g_fifo[1].u_gate.u_icg/ENA``, -102.8 ps). One slew limit is broken after
routing, at a hold buffer (``hold16410/Y``, 391 ps against 320 ps).

The figures are the router's own, from its extraction at the slow corner. Hold buffers are 16% of
the routed cells, most of them on scan paths between flops on different clock leaves.
