==============================
Routed closure, ENGINES = 28
==============================

The first whole sign-off run (``runs/signoff-first.rst``) left setup at SS 59.7 ps short at the clock
gates of the egress FIFO, with hold, slew and supply faults beside it. The runs below took the layout
from there to a routed repair within 2.3 ps of setup, and to a sign-off run of the result. Each row is
one flow run from synthesis or from the clock trees, judged at the clock trees (estimated wires) and
after the routed repair (the router's extraction at SS). Figures are in ps, totals in ns.

1. Runs
=======

The table gives each run, the change it tried and what it gave.

======  ========  ================================================  ===============  ===============  ======
Run     Commit    Change                                            Clock trees      Routed repair    Hold
                                                                    WNS / TNS        WNS / TNS        bufs
======  ========  ================================================  ===============  ===============  ======
cts-9   ce2a78a   FIFO entry gates on registered state              -119.1 / -47.3                    12,846
cts-10  7f09d41   SRAM clock pins on buffers of their own           -88.5 / -4.20                     11,811
cts-11  7f09d41   chains restitched in clock tree order             -101.6 / -4.22                    3,384
cts-12  (none)    every gate over 32 registers copied               -94.5 / -11.5                     3,218
cts-13  f8c65e8   skid registers gated by the push                  -53.0 / -0.88
s2n     f78a872   output hold muxes, hold repair without HB cells   -87.0 / -9.72    -51.2 / -0.89
s2o     f78a872   head register hold mux                            -76.4 / -19.5    -52.6 / -9.04
s2p     a880f4c   head mux taken back                               -87.0 / -9.72    -51.2 / -0.89    10,192
t1      1449e3e   two-entry output buffer                           -67.1 / -3.68    -49.6 / -5.17
t2      4e777a4   read pointer in 19 copies                                          -14.9 / -0.04
t3      d26258b   head gate in copies of 32 registers               -53.7 / -3.94    +5.7 / 0
s2q     ebf9cba   restore fix (f2557f1), M8 and M9 every 10.8 um    -49.9 / -1.29    -2.3 / -0.004    10,443
======  ========  ================================================  ===============  ===============  ======

Runs t1 to t3 ran in a second checkout of the named commit, t3 with the gate copies before they were
committed. cts-12 was not committed. Two earlier routed runs of 7f09d41 and 8124c11 (-30.5 and -43.8 ps)
are left out: their netlists had lost 1,683 cells, as below.

2. Causes and fixes
===================

Clock tree. Two SRAMs hung on a leaf buffer that also drove a flop gave that leaf a 200 ps slew and the
flop 76 ps of extra delay, and most of the 47 ns of cts-9 came from paths that started there. Each SRAM
clock pin now has a buffer of its own on the net that feeds the nearest leaf.

Hold buffers. 11,000 of the 12,800 hold buffers sat on scan links between flops that shared no branch of
the tree, each paying the derated skew between unrelated leaves. After the trees are built, the chains
are stitched again, with the same lengths, in the order of a depth-first walk of the trees, nearest flop
first. Hold buffers after the tree fell from 11,811 to 3,384. The kit's hold cells were then taken out of
hold repair: on the telemetry inputs four of them cost 160 ps of setup at SS for 30 ps of hold at FF.

The first restitch removed every cell that had one unloaded output, and with them full adders whose
carry was unused and their input logic (1,683 cells). The routed-netlist proof found it (a net without
a driver). Only cells with no used output are removed now, and the stage stops if a net is left
undriven.

Clock-gate enables. A gate with hundreds of registers stands about 170 ps up the tree from them, so a
late enable loses that time. The FIFO entry gates now open on registered state, and the skid and output
stage was rebuilt as a two-entry buffer, so eg_ready meets only a count and a read pointer. With one
read pointer, the output mux select fanned out to 302 loads and missed the eg_data budget (t1), and 19
copies of the pointer fixed that (t2). The head register's gate takes the FIFO pop, the latest enable of
the block, and is copied for each group of 32 nearby registers (t3). Copying every large gate (cts-12)
or the port-driven ones lengthened their enables more than it gained. Hold muxes in place of gates (s2n,
s2o) spread the late signal over hundreds of loads and were worse.

Supply. The whole sign-off run of a880f4c measured 6.8% static drop on each rail at the workload's
353 mW, against 2.5%. Current per layer in its report showed M8 carrying most of the loss between feeds
43.2 um apart (M8 and M9 have 0.4 ohm a square). M8 and M9 now repeat every 10.8 um.

3. Sign-off of a880f4c (stopped)
================================

The whole run of a880f4c (``signoff run signoff/fru.toml -D layout=build/snap-s2p -j 6``) was stopped
after 66 minutes, before drc, clocks, mutants, sdc, constrained, exceptions, goals and record, once the
layout of ebf9cba had replaced it. Its finished checks are given below.

===========  =======  =====================================================================
Check        Verdict  Figure or cause
===========  =======  =====================================================================
lock         pass
size         pass     76,788 synthesized cells of the 170,000 planned
placement    pass
structure    pass     19 unread inputs and one latch, all listed
design       pass
crossings    pass
lvs          pass     metal and vias traced to the cells' pins (the kit has no LVS deck)
equiv        pass
parasitics   pass
corners      pass
grid         pass
rtl          pass     12 of 73,320 points rest on 20,000 random cycles
coverage     pass
bench        pass     15 of 15 items (the bench of that commit)
power        pass     353 mW on VDD at TT (from the ir report)
macros       pass
gatesim      pass
routing      pass
electrical   fail     only two pending rows under which nothing failed (slew met)
slack        fail     setup func SS -52.6 ps, 304 endpoints, 2.65 ns in all (288 from eg_ready);
                      hold met in every mode and corner (func FF +8.8 ps); four stale hold rows
ir           open     6.82% on VDD, 6.81% on VSS, 47.8 mV at clkbuf_7_2__f_clk
===========  =======  =====================================================================

4. Sign-off of ebf9cba
======================

The whole run of the layout of ebf9cba (``signoff run signoff/fru.toml -D layout=build/snap-s2q -j 6
--record``, from a checkout of 354a5dd, run ``signoff-3``) took 99 minutes. The layout is the same
byte for byte as that of 7472b55, the RTL freeze (run s2r). The table gives each check.

===========  =======  =====================================================================
Check        Verdict  Figure or cause
===========  =======  =====================================================================
lock         pass
size         pass     75,618 cells of the 170,000 planned
placement    pass
design       pass
structure    pass     19 unread inputs and one latch, all listed
lvs          pass     metal and vias traced to the cells' pins (the kit has no LVS deck)
grid         pass
crossings    pass
equiv        pass
power        pass     354 mW at TT on the workload (SRAM power is the estimate of the limits)
coverage     pass
electrical   pass
parasitics   pass
slack        fail     every item met: setup +3.9 ps at SS, hold +21.2 ps at SS and +8.0 ps at FF
                      (func), shift +2.1 ns and +8.0 ps; one pending row under which nothing
                      failed (removed since)
corners      pass
rtl          pass     12 of 73,383 points rest on 20,000 random cycles
bench        pass     16 of 16 items
ir           pass     1.63% on VDD, 1.69% on VSS (27 pin shapes each on M9)
macros       pass
routing      pass
gatesim      pass     24 of 24 items
drc          fail     M4.S.2, 568 markers in 138 of 690 windows; 95,112 markers in 14 rules that
                      stock blocks break too are not judged
mutants      pass     93.3% of all (28 of 30), 90% in control logic (18 of 20)
exceptions   pass
clocks       fail     every item met: port registers of clk within 26.9 ps of the mean at SS (limit
                      32), of clk_axi within 2.8 ps, clock-pin slew 23.1 ps at TT (limit 60); one
                      pending row under which nothing failed (removed since)
constrained  pass
sdc          pass
goals        pass     throughput 100%, latency 7 cycles
record       N/A      15 figures written to ``runs/signoff.csv``
===========  =======  =====================================================================

Coverage was 99.5% of lines and 98.7% of branches. The verdict line and the failing items read::

   FAIL  drc          3 of 4 items passed, 5071 s
           fail rule/M4.S.2: 568 of 'Min. horizontal spacing between M4 : 40nm' at (29.17, 123.85) in fru, ... and 565 more; stock blocks have none
   FAIL  clocks       16 of 17 items passed, 5927 s
           fail pending/*: nothing fails under the pending row fru:clocks: remove the row
   SIGNOFF FAIL fru (not signed off): 25 passed; failed: drc, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slack and clocks failures were stale rows of the pending list, which the run's checkout still held;
they are removed, and the DRC rule is listed. With that list the run's only failing item is pending, but
the run was not repeated to show the verdict.

The router's own extraction read setup 6 ps worse than sign-off (-2.3 ps against +3.9 ps); the project's
row ``routed_slack`` names it for the CI gate. The DRC fault and the items below stay open in
``signoff/pending``.
