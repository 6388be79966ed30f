e05: the ECO scripts on the base with spare cells
=================================================

Release 1.3 retires revision 1.2's ECO configuration and patches, and keeps
the ECO scripts for the next change on the new base. The scripts were
retargeted to the base's final database and synthesis netlist, the change list
became a Tcl dict that the ECO stage and the ECO picture read as it is, and the
ECO stage was made to leave every spare cell and tie net as the base has them.
Two trial changes, never committed, then ran through ``make eco-plan`` and
``make eco-layout`` on a copy of run r22's base (commit ``a176183``, final DEF
``b3ecf980``) in a scratch clone, at eight threads.

Trials
------

* eco: ``VERSION`` changed to 0x0001_0003. One register changes, seven logic
  cells are added and none removed.
* eco2: a new status register, so that the trial also hangs a flop on a clock
  leaf, adds it to a chain and removes dead logic.

========================= ================= =================================
Figure                    eco               eco2
========================= ================= =================================
Plan                      3 min 17 s        2 min 25 s
Layout stage              65 s              68 s
Cells added               7                 9
Cells removed (dead)      0                 7
Cells resized, moved      0, 0              0, 0
Nets routed again         34                60
Spare cells and tie nets  1,470 and 210,    1,470 and 210,
                          0 changed         0 changed
Router and antenna marks  0, 0              0, 0
========================= ================= =================================

In eco2 the new flop joined chain 15 (938 to 939 flops) and hangs on
``clkbuf_leaf_181_clk``, 24.1 um away, a leaf that also carries a spare flop
whose pins stayed as they were. The start slack (setup 39.47 ps at SS, hold
5.10 ps at FF) was unchanged after eco. A separate dump of the base and both
ECO databases gave the same line for every spare: 1,470 cells, all fixed,
every one but the 105 flops marked don't-touch, the same masters and places,
and 210 tie nets, all marked, with their pins and wires.

``signoff run --only frozen,goals`` on eco2 passed ``frozen`` (6 of 6, the seven
dead gates listed as exceptions). Its ECO goals passed (9 cells added, 7
removed, 0 resized, 0 moved, 62 nets rerouted). The other goals of the
configuration failed, because their figures come only from checks that were
not run.

Failures seen on purpose
------------------------

* With no patch under ``eco/``, every ECO target stops with ``eco: no patch
  under eco/, so there is no change to make on the base``, and with a patch
  but no configuration with ``eco: no configuration
  signoff/spindletree_mmu_eco.toml``.
* With a wrong checksum in a scratch copy of ``flow/base_def.sha256``,
  ``make eco-layout`` stopped at the base comparison (``differs from the
  released base``).
* A start record with one spare's status flag edited gave ``1 spare cells or
  tie nets changed``. A change list cut inside a value gave ``is not a Tcl
  dict``, and one cut at a line end ``has no registers_added``.

Not run
-------

No whole sign-off of a trial was run, and the trials are not kept. These
failures were seen only in the scratch runs, so no case for them stands in
``tests/cases/``.
