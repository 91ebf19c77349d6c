.. ==============================================================
.. README.rst
.. The parity change as a patch of the frozen sources
.. ==============================================================

===================
Parity change patch
===================

The parity change of the bucket table ("FRU specification and plan", section 11) is kept here as a patch, so
that ``rtl/`` and ``tb/`` stay frozen and make still rebuilds the base database from them.

============  =====================================================================================
File          Content
============  =====================================================================================
parity.patch  Unified diff of ``rtl/`` and ``tb/``, paths ``rtl/...`` and ``tb/...``, applied with
              ``patch -p1`` at the repository root. It is generated, see below.
eco.mk        Make targets ``eco-src``, ``eco-synth``, ``eco-patch`` and ``eco-parity``
design.json   Design file of the patched sources, read by the ECO's sign-off configuration
============  =====================================================================================

``make eco-src`` copies ``rtl/`` and ``tb/`` to ``build/eco/src/`` and applies the patch there with no
fuzz. A hunk that does not apply as written fails the target. ``make eco-synth`` synthesizes
``build/eco/src/rtl`` as the base is synthesized, into ``build/eco/synth/``.

``parity.patch`` is not edited by hand. It is written by ``make eco-patch ECO_WORK=DIR``, where ``DIR``
holds the changed ``rtl/`` and ``tb/``. The target runs ``diff -ruN`` of each folder against the frozen
one and takes the file dates out of the headers, so the same change gives the same patch.

ECO on the routed database
==========================

``make eco-parity`` applies the change to the routed base database ``build/fru/eco/fru.odb`` with
``flow/fru/eco_parity.tcl`` and streams the result to ``build/eco/final/fru.gds``. The base database is
built first if it is missing, and a change of the base changes the ECO's stamp. The results are listed in
the table below.

===============================  ==============================================================
File                             Content
===============================  ==============================================================
``build/eco/parity/fru.odb``     Database after the ECO, with its DEF and netlist
``build/eco/final/fru.def``      Final DEF, also streamed to ``fru.gds``
``build/eco/final/fru.v``        Final netlist
``build/eco/parity/cones.tcl``   Cells, rewired pins and new registers found by the comparison,
                                 beside the miter ``miter.blif`` that ABC proved
``build/eco/reports/``           Run record ``eco_parity.rpt``, timing summary and ends, DRC
===============================  ==============================================================

``flow/eco_cones.py`` compares the base and the patched synthesized netlists. Registers, macros
and ports keep their names in both, so each of their inputs is first compared by the structure of
its fan-in cone. Synthesis of the whole block restructures logic that the change does not touch
(about 15,000 of 27,362 inputs differ in structure), so the inputs that differ are then proved equal or
not by ABC on a miter of both cones, with registers, macros and ports as shared inputs. An input
that is not proved equal takes a copy of its new cone. Within the copy, a base net is reused
where the routed database still holds it from the same driver, with no hold padding on its way
and with the same values in a short random simulation, which catches the inverters that layout
repair puts on named nets. The layout is proved equal to the patched netlist by the sign-off's
equivalence check (``signoff/fru_eco.toml``).

The script then places each new cell at the mean position of the cells it connects to, and
hands it to a spare cell of the same function (drive and Vt may differ) within 30 um where one is
free. The other new cells are legalized with every unchanged base cell locked, so only new and
resized cells move. A new register enters the scan chain just ahead of the nearest register of its
clock, on the same scan enable, and takes that register's clock leaf if the leaf's buffer is within
20 um. A farther register gets a copy of the leaf buffer, fed from the same net as the leaf buffer
and placed among the new registers that share it, because a long wire on a leaf delays every
register on it. Dead base gates are removed. The new logic is repaired on the global routes with
the base cells held by dont_touch, except those that share a net with a new cell, and the changed
nets are routed again. The routed repair of the base flow follows, except that it moves no cell for
shorter wires, and then fill and the supply connection.

The run record lists the cells added, removed, resized and moved, the nets routed again, the spare
cells used in each island and the new cells by region, where a cell counts to the region of the
nearest island. It also writes ``eco_parity_frozen.toml``, the base cells that the ECO removed or
moved. ``make eco-frozen-except`` copies it to ``eco/frozen_except.toml``, which the sign-off
configuration includes as the exceptions of its frozen placement.

Page prefetch change
====================

The page prefetch change ("FRU specification and plan", section 13) is a second patch, applied after the
parity patch, and a metal-only ECO on the routed parity database. Its files are listed below.

======================  ===============================================================================
File                    Content
======================  ===============================================================================
prefetch.patch          Unified diff of the parity level's ``rtl/`` and ``tb/``, applied with ``patch
                        -p1`` to ``build/eco2/src/`` after ``parity.patch``. It is generated by ``make
                        eco2-patch ECO2_WORK=DIR`` as the parity patch is.
prefetch.mk             Make targets ``eco2-src``, ``eco2-synth``, ``eco2-gates``, ``eco-prefetch``,
                        ``eco2-views``, ``eco2-views-check``, ``eco2-changes``, ``eco2-changes-bad``
                        and ``handoff-eco2-reports``
prefetch.json           Design file of the patched sources, read by ``signoff/fru_eco2.toml``
page_check_eco.v        The check alone (``fru_page_check`` of the patched RTL), with ports on the
                        registers' inverted outputs, for synthesis onto the spare cells' masters
page_check_eco.sdc      Budget of that synthesis, with the wires from the registers to the spare
                        island as input delays
======================  ===============================================================================

``make eco-prefetch`` synthesizes ``page_check_eco.v`` onto the masters of the placed spare cells (NAND2,
NOR2, AO22 and inverters; ``flow/eco_patch.py`` writes the gates as a Tcl list and stops on any other
master), then ``flow/fru/eco_prefetch.tcl`` opens the routed parity database, finds the registers, the
``pages_room`` loads and the free spare cells by query, maps each gate onto the nearest free spare of its
master in the island beside the register block, moves the pins from the island's tie net onto the new nets,
and routes only the nets that it changed. It adds, removes, moves and resizes no cell: it stops if a cell
changed, and its record lists any other net whose wire length changed (none in the committed run). The full synthesis of the patched RTL (``make eco2-synth``) is the netlist
that sign-off's equivalence check proves the layout equal to. The run record is
``build/eco2/reports/eco_prefetch.rpt`` (spare cells used by island, nets routed again, timing), and
``make eco2-changes`` reads the same change from the two DEFs (cells, supply nets, the layers of each
changed net). The layout runs and figures are in "Closure of the prefetch ECO".
