=======================================
Placed timing within the target
=======================================

The RTL at commit 1a29985, with the pipeline changes that the earlier placement records asked for,
was taken through the whole flow at ``ENGINES`` = 32 (``make route equiv``). Synthesis gave
82,814 cells and 24,761 registers; the die derived from them is 300.24 x 225.18 um, 61.8% of the
core at the start. The placed worst slack on ``clk`` at the slow corner, with scan flops, clock
gates, 5% OCV and 20 ps of setup uncertainty, is -16.3 ps against the target of -32 ps.

The table gives the stages of this run.

==================================  ===========  ===========  ===========
Figure                              place-6      cts-7        route-3
==================================  ===========  ===========  ===========
Worst setup slack, clk (ps)         -16.3        -87.6        -120.1
Total negative slack (ns)           -0.12        -3.15        -7.62
Worst hold slack (ps)               -4.4 ideal   0.0          0.0
Standard cells (no tap or fill)     91,304                    110,854
Router violations                                             0
Global route overflow                                         0
==================================  ===========  ===========  ===========

The slack lost after the trees is at clock-gate enables: the worst endpoints of ``cts-7`` are the
ENA pins of the egress FIFO's per-entry gates (``u_egress.g_fifo[].u_gate``), whose clock arrives
about 110 ps before the registers behind them. Hold repair added 17,789 hold buffers over the
tree and routing stages, most on scan paths between clock leaves.

The first run of the equivalence check on a routed netlist (``make equiv``) found the SRAMs'
clock pins hung on leaves behind clock gates: the leaf search of the clock stage took any leaf of
the core clock. The SRAMs now join only ungated leaves, and the check was run again on this
database.

Not checked here: sign-off timing with extracted parasitics at every corner, and the shift mode.

At 28 engines
=============

With ``ENGINES`` = 28, the RTL's default from commit 3b1134e, synthesis gave 75,770 cells and
the die 295.92 x 221.94 um (61.9%). The placement (``place-7``) held 83,353 standard cells and
9,914 taps, with a worst slack on ``clk`` of -8.1 ps and 28 ps of negative slack, led by
``u_regs.table_value``. The committed layout picture comes from this run. The clock-tree and
routing stages were not run at 28 engines.
