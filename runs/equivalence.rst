=====================================
Equivalence of the routed netlist
=====================================

The routed netlist of ``route-3`` was checked against the RTL that synthesis read
(``make equiv``), with ``scan_en`` held at 0 and the scan outputs taken off both designs. Both
clocks are named, so glitches and crossings are not judged by this check.

Three runs were made. The table gives their outcome.

=====  ========================================  ==========================================
Run    Database                                  Outcome
=====  ========================================  ==========================================
1      route of commit 0801680 (SRAMs on any     NOT-EQUIVALENT: the 40 SRAM clock pins
       leaf of the core tree)                    hung on leaves behind clock gates
2      route-3, no reset named                   INCONCLUSIVE: no relation found between
                                                 the registers without the reset
3      route-3, both resets held 8 core cycles   INCONCLUSIVE: the search used its 1,375 s
                                                 share of the 1,800 s budget
=====  ========================================  ==========================================

The first outcome was a real fault of the clock stage, and the stage now hangs the SRAMs on
ungated leaves only. The equivalence of the routed netlist is not proved: the next attempt is to
give the check the synthesis stages as hints (``synthesize -stages``) and a longer budget. The
registers the check found unpaired are the lockup latch of chain 0 and the spare flops, which
drive nothing, besides about 37 reference registers the check matched to none.
