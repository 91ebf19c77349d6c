=====================
First count of cells
=====================

The first synthesis at full size counted the cells at three values of ``ENGINES`` to set the
sizing parameter against the plan's estimate of about 85,000 placed cells. Synthesis ran at the
slow corner with LVT and SLVT cells, registers kept by name, every flop mapped to a cell with a
scan twin, and the instantiated clock gates kept (``make synth``, ``make count-cells``). The RTL
was commit bb8d82d, with every unit implemented, plus a three-line change of the register unit
then in progress.

The table gives the counts.

=========  =================  =========  ======================  ===================
ENGINES    Synthesized cells  Registers  Area with macros (um2)  Descriptor macros
=========  =================  =========  ======================  ===================
24         55,639             20,725     35,315                  3
32         66,171             23,749     37,422                  4
40         78,289             27,162     39,690                  5
=========  =================  =========  ======================  ===================

At ``ENGINES`` = 32 the placed design (run ``place-1``) held 76,234 standard cells, 9,818 tap cells
and 40 macros, 86,092 instances in all. Each step of 8 engines adds about 11,000 synthesized
cells, nearly all in the scoreboard's windows and start-page flops. ``ENGINES`` = 32 is therefore
the value nearest 85,000 placed cells, and the descriptor macro count stays at 4 (40 macros).

Not checked: the placed count at 24 and 40 engines; only their synthesized counts were taken
(``make count-cells COUNT_ENGINES="24 40"``).

Second count
============

The RTL then changed: most of the 1,266 clock gates of the scoreboard's slot registers gave way
to enables (278 gates were left), and other units were pipelined. The second count was taken on
commit eb423c3 with uncommitted edits of the egress, failover and scoreboard units then in
the working tree.

=========  =================  =========  ======================  ===================
ENGINES    Synthesized cells  Registers  Area with macros (um2)  Descriptor macros
=========  =================  =========  ======================  ===================
24         69,133             21,048     36,317                  3
28         75,534             22,609     37,590                  4
32         81,656             24,136     38,482                  4
40         96,857             27,677     41,013                  5
=========  =================  =========  ======================  ===================

The placement at 32 engines (run ``place-3``) held 92,476 standard cells, 1.13 times the
synthesized count, so 28 engines (about 85,400 placed cells) now comes nearest the estimate,
still with 4 descriptor macros. The choice is left to the RTL freeze, since the count moved by a
fifth between the two RTL versions.
