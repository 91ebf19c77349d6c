=====================
First count of cells
=====================

The first synthesis at full size counted the cells at three values of ``ENGINES`` to set the
sizing parameter against the plan's estimate of about 85,000 placed cells. Synthesis ran at the
slow corner with LVT and SLVT cells, registers kept by name, every flop mapped to a cell with a
scan twin, and the instantiated clock gates kept (``make synth``, ``make count-cells``). The RTL
was the working tree of ``rtl/`` on top of the committed top level, with the egress, ingress and
register units not yet complete, so the counts are low bounds.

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

Not checked: the count with the finished egress, ingress and register units; it is to be taken
again with ``make count-cells COUNT_ENGINES="24 32 40"`` once they land.
