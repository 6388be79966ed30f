ECO patches
===========

A change to the released base is made as a functional ECO from a patch in
this folder, written with ``git diff`` from the repository root. Make applies
every ``*.patch`` here, in name order, to a copy of ``rtl/`` and ``tb/`` under
``build/$(ECO)``, so the base's own sources are never edited. The make
variable ``ECO`` names the change (``eco`` unless it is set), its build folder
and its configuration ``signoff/spindletree_mmu_$(ECO).toml``, and
``ECO_PROVED`` can name the units that the patch touches (``u_registers.*``).
``make eco-plan`` writes the change list and ``make eco-layout`` the edited
final database. ``make eco-finish eco-views``,
``make eco-checks eco-check-floorplan``, ``make eco-equivalence`` and
``make eco-picture`` follow. The ECO's sources and its layout are made only after the
rebuilt base's final DEF matches the released checksum, and every ECO target
stops at once while this folder holds no patch or the configuration is
missing.
