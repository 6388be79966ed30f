ECO patches
===========

A change to the released base is made as an ECO from the patches in this
folder, written with ``git diff`` from the repository root. Make applies
every ``*.patch`` here, in name order, to a copy of ``rtl/`` and ``tb/`` under
``build/$(ECO)``, so the base's own sources are never edited. The make
variable ``ECO`` names the change, its build folder and its sign-off
configuration. Every stage that reads the base's database first compares the
rebuilt base's final DEF with ``flow/base_def.sha256``, which is written for
each released base.

No ECO is open on release 2.4, so this folder holds no patch and ``ECO`` has
no default. Revisions 1.4 and 1.5 were laid out again in full rather than
made as ECOs, so no patch or ECO script was written for them. Every ECO target stops at once with its own message while there
is no patch, no name or no configuration.

Starting an ECO
---------------

We start the next ECO with these files, where ``ECO`` stands for its name
(``eco3``, for example):

* One or more patches here, for the RTL and for the bench. The bench patch
  is written from the interface specification by someone other than the
  author of the RTL patch.
* ``signoff/spindletree_mmu_ECO.toml``, the ECO's sign-off configuration. It
  takes the same locked limits as the base's configuration, a ``[frozen]``
  table against the base's final DEF, and the ECO's own goals, set before
  the first layout run.
* Optionally ``eco/ECO_spares.tcl``, a hand mapping of the change onto the
  base's spare cells (a Tcl dict with ``cells`` and ``rewire``). With it the
  ECO is metal-only. Make joins the named spares to their nets and routes
  only the changed nets, and no cell is added, removed, moved or resized.
  Without it the ECO compares the base's and the patched netlists and adds
  cells.

The same change sets the name as the default of ``ECO`` in ``mk/eco.mk``, so
that ``make signoff`` builds the ECO from a clean checkout. At the ECO's
release ``make eco-checksum`` writes ``flow/ECO_def.sha256``, which ``make
check-eco`` then compares.

The spare step names every spare by its cluster, type and index
(``spare_channel1_0_0_NOR2xp33_0``) and every cluster by its region and grid
place, so a base with the same outline and channels has the same spare
names. Signal nets are named by synthesis and change with every new base, so
a mapping is written against the final netlist of the base that it changes.

Steps
-----

``make eco-plan`` prints the plan (the mapping's spares, clusters and nets,
or the netlists' change list), ``make eco-layout`` makes the final database,
and ``make eco-finish eco-views``, ``make eco-checks eco-check-floorplan``,
``make eco-masks``, ``make eco-timing``, ``make eco-equivalence``, ``make
check-eco`` and ``make eco-picture`` follow (the plan, section "Changes
after release").

``make eco-cases`` runs the five refusals on the placed design, with the test
inputs in ``tests/cases/``: no patch, no configuration, a base DEF that
differs from the checksum, a spare that is no longer on its tie net, and a
mapping that is not a Tcl dict. Each case must be refused with its own
message, and CI runs them.

Release 1.4
-----------

Release 1.4 (``eco2``) was revision 1.3 of the register interface, made as a
metal-only ECO on release 1.3's base. Release 2.0 folds revision 1.3 into
``rtl/`` and ``tb/`` and is a new base, so eco2's patches, spare mapping,
configuration and checksum were removed with the base that they changed.
Release 1.4 is built and signed off from its own commit, ``fedb293``, with
``make signoff``.
