=====================================
Equivalence of the routed netlist
=====================================

The routed netlist is proved equal to the RTL that synthesis read, with ``scan_en`` held at 0
and the scan outputs taken off both designs (``make equiv-route``). Both clocks are named, so
glitches and crossings are not judged by this check. The commands, settings and log lines are
in ``tools/README.rst``, section 6.

1. Earlier runs
===============

Three runs compared the routed netlist of ``route-3`` directly with the RTL. The table gives
their outcome.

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
ungated leaves only.

2. Cause
========

The direct proof has to find, by behaviour alone, which register of the word-level reference
each register of the routed netlist holds. For the synthesized netlist the same search succeeds
in 23 s. On the routed netlist of ``route-4`` (RTL 3b1134e, ENGINES = 28) it found no relation
and ended undecided after 797 s, with 16,044 of the reference's registers still unknown and 32
without any partner. Where registers are matched by behaviour, a fault also tends to end as an
undecided run rather than a counterexample, as a deep AND2 turned into an OR2 did on an earlier
synthesized netlist.

3. Fix
======

The proof is now made in two steps that meet at the synthesized netlist. The first proves the
synthesized netlist against the RTL, as ``make equiv`` does. The second proves the routed netlist
against the synthesized one with every register paired with the synthesized register of the
same name, which the flow keeps, and compared from the first clock. The second step shows that
each state of the routed netlist behaves as the same state of the synthesized netlist, so the
first step's claim carries over to the routed netlist. Both steps must pass.

The second step reads a copy of the routed netlist with three changes. The taps, fillers and
decaps, which have no connections, are removed. ``scan_out`` is taken off as in the reference.
The lockup latch ``scan_lockup_0`` is replaced by a buffer from its input to its output,
because it has no twin in the synthesized netlist and would leave one flop unpaired. The copy
is refused unless the latch reaches only scan inputs, which no flop reads while ``scan_en`` is
0. Spare cells stay in the copy and are reported as unread registers.

4. Results
==========

The runs were made at 4 threads on the routed netlist of ``route-4`` (101,864 cells, 40 macros
and 136,735 taps, fillers and decaps) and its synthesized netlist (75,730 cells and 40 macros).
The table compares the direct proof with the two-step proof.

=====================================  ======  ========================================
Run                                    Time    Outcome
=====================================  ======  ========================================
direct proof                           797 s   undecided, no relation between registers
direct proof, synthesis stages given   39 s    EQUIVALENT
second step with the latch left in     39 s    undecided, one flop on an unpaired latch
two steps (``make equiv-route``)       35 s    EQUIVALENT (23 s and 5 s)
two steps, registers free in step 2    184 s   EQUIVALENT (step 2 161 s)
bad input (``make equiv-route-bad``)   33 s    NOT-EQUIVALENT, changed gate named
bad input, registers free in step 2    179 s   undecided
bad input, direct proof with stages    921 s   undecided
=====================================  ======  ========================================

The bad input turns the 1,000th ``AND2x2_ASAP7_75t_L`` of the copy (``_111287_``, in a packet
counter of the register block) into an ``OR2x2_ASAP7_75t_L``. The second step reported one
differing register input, ``u_regs.g_packet_counter[5].u_counter.low[15]``, and named the
changed gate. With registers matched by behaviour the same fault ended undecided, also in the
direct proof that was given the intermediate stages of synthesis as hints, which passes on the
correct netlist. The pairing by name is what turns a fault into a counterexample, so the two
steps are kept.

Not checked: the netlist of the routed repair stage, which these runs predate, glitches and
clock-domain crossings, and the scan path itself, which the scan shift simulation covers.
