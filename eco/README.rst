ECO patches
===========

A change to the released base is made as an ECO from the patches in this
folder, written with ``git diff`` from the repository root. Make applies
every ``*.patch`` here, in name order, to a copy of ``rtl/`` and ``tb/`` under
``build/$(ECO)``, so the base's own sources are never edited. The make
variable ``ECO`` names the change (``eco2`` unless it is set), its build
folder and its configuration ``signoff/spindletree_mmu_$(ECO).toml``. Every
ECO target stops at once while this folder holds no patch or the
configuration is missing, and every stage that reads the base's database
first compares the rebuilt base's final DEF with the released checksum.

Release 1.4 (``eco2``) is revision 1.3 of the register interface:

* ``rtl.patch``: ``CONTROL[1]`` RETRY_IRQ_ENABLE, the retry term of
  ``irq_fault`` and ``VERSION`` 0x0001_0003, in ``mmu_registers.sv``.
* ``tb.patch``: the bench cases and the reference model of revision 1.3,
  written from the interface specification.
* ``eco2_spares.tcl``: the hand mapping of the change onto the base's spare
  cells, a Tcl dict of the spares used (every pin and its net) and the base
  pins that move. With this file the ECO is metal-only: ``make eco-layout``
  joins the spares and routes only the changed nets, and no cell is added,
  removed, moved or resized.

``make eco-plan`` prints the mapping's spares, clusters and nets,
``make eco-layout`` makes the final database, and ``make eco-finish
eco-views``, ``make eco-checks eco-check-floorplan``, ``make eco-masks``,
``make eco-timing``, ``make check-eco`` and ``make eco-picture`` follow
(``doc/plan.rst``, sections "Changes after release" and "Release 1.4:
metal-only ECO"). Without a spare mapping, ``make eco-plan`` compares the
base's and the patched netlists and the ECO adds cells, as release 1.2 did.
