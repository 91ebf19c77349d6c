===========================
Balance of the clock trees
===========================

The first clock tree run (``cts-1``) built the core tree at 321 to 350 ps of latency over 23,619
sinks and the register clock's tree at 101 to 107 ps over 131 sinks. Paths between ``clk`` and
``clk_axi`` are single-cycle paths, so the 230 ps between the trees showed as hold misses on the
register block's capture of core-clock data (worst -64.8 ps after repair), and hold repair ran
into its buffer limit after 17,236 buffers.

The fix delays the register clock at its root. After the trees are built, buffers are inserted
one at a time between the ``clk_axi`` port and its tree until the mean latency of its registers
at the slow corner is within 10 ps of the core clock's. The SRAM clock pins are taken off the
clock before the trees are built and hung on the nearest leaf driver of the register tree after,
so no separate macro tree clocks them early.

The table gives both runs.

===============================  ===========  ===========
Figure                           cts-1        cts-2
===============================  ===========  ===========
Mean latency clk (ps)            about 335    323.1
Mean latency clk_axi (ps)        about 104    328.9
Root buffers on clk_axi          0            14
Worst setup slack, clk (ps)      -146.7       -130.6
Worst hold slack (ps)            -64.8        -0.1
Hold buffers                     17,882       12,873
Cell area with macros (um2)      43,086       42,660
===============================  ===========  ===========

Most of the remaining hold buffers (about 3,700 endpoints, 11,000 buffers) sit on scan paths from
one flop's QN to the next flop's SI, between flops that sit side by side but hang on different
leaves of the tree. A third run (``cts-3``) ordered each chain by clock leaf after the tree was
built, keeping each chain's members: the chains still crossed 150 to 230 leaves each, and the
hold buffers stayed at 12,900, so the reorder was dropped. The misses come from the early and
late derates on the unshared part of the tree, which a scan path between two leaves pays in full.
