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
eco.mk        Make targets ``eco-src``, ``eco-synth`` and ``eco-patch``
============  =====================================================================================

``make eco-src`` copies ``rtl/`` and ``tb/`` to ``build/eco/src/`` and applies the patch there with no
fuzz. A hunk that does not apply as written fails the target. ``make eco-synth`` synthesizes
``build/eco/src/rtl`` as the base is synthesized, into ``build/eco/synth/``.

``parity.patch`` is not edited by hand. It is written by ``make eco-patch ECO_WORK=DIR``, where ``DIR``
holds the changed ``rtl/`` and ``tb/``. The target runs ``diff -ruN`` of each folder against the frozen
one and takes the file dates out of the headers, so the same change gives the same patch.
