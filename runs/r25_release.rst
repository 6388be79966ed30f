r25: release run of release 1.4
===============================

Run r25 is the release run of release 1.4. Commit ``fedb293`` was cloned into
a fresh folder with an empty ``build/``, and ``make signoff`` ran there at the
pinned thread counts (eight for synthesis, layout and the sign-off, four for
the own checks). It rebuilt release 1.3's base from synthesis to GDS and its
views, compared the final DEF with the committed checksum, signed the base off
with ``--record`` while the own checks and the floorplan check ran on it and
the metal-only ECO and its views were made, then compared the ECO's final DEF
with its own checksum, signed the ECO off with ``--record`` while its own
checks, its floorplan check and the mask list ran. It took 5,851 s and
exited 0.

Base
----

The base's final DEF is run r24's and r23's byte for byte::

    check-bump-sources: 17 VDD and 18 VSS points match build/flow/results/12_final.def: PASS
    check-base: build/flow/results/12_final.def equals the released base b1a0402f97997cae3a67c69b4627d207bfd9f3b8233e70bc7e613eceb6569508: PASS
    check-base: build/cases/changed_final.def 3c72a9cb...251d42a differs from the released base b1a0402f...6569508: FAIL
    check-base-case: a DEF with one coordinate changed is refused: PASS
    SIGNOFF PASS spindletree_mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The base's sign-off took 2,660 s (r24: 2,782 s) and gave r24's figures:
setup +50.3 ps, hold +1.2 ps, 32.33 mW, 64,687 placed cells. Its own checks
passed (scan shift through 16 chains of 938 to 939 flops, four-state reset on
the RTL and the netlist, skew 53.8 ps over 15,041 sinks, Vt share 2.3%,
registered outputs), and so did the floorplan check on its final DEF, spare
items included.

ECO
---

While the base was signed off, make applied ``eco/rtl.patch`` and
``eco/tb.patch`` to copies in ``build/eco2``, synthesized the patched RTL,
joined the 14 spares of ``eco/eco2_spares.tcl`` on a copy of the base's final
database, routed the 32 changed nets (13 as branches) with every other net
held, spliced the routes and wrote the views::

    metal ECO: 14 spares joined, 3 base cells rewired, 32 nets to route, 13 of them as branches
    metal ECO route: 65154 nets held, 32 to route, 13 of them as branches
    splice: 267 router violations, 267 of them at old pins left out of a branch
    splice: 32 routed nets taken into build/eco2/flow/results/11_metal_routed.def
    removed shapes on: M1 M2 M3 V1 V2
    added shapes on:   M1 M2 M3 M4 V1 V2 V3
    other nets that differ: 0
    components that differ: 0
    check-eco: build/eco2/flow/results/12_final.def equals the released ECO 4794c52345820ec4e6c75376cf259842d3b23ab2444ccbf6e5d819c5f53f12a3: PASS
    check-eco-case: an ECO DEF with one coordinate changed is refused: PASS

The ECO's final DEF equals run e07's. Its sign-off:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 97 s
    PASS  structure    7 of 7 items passed, 127 s
    PASS  bench        15 of 15 items passed, 147 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 278 s
    PASS  coverage     3 of 3 items passed, 411 s
    PASS  equiv        6 of 6 items passed, 448 s
    PASS  frozen       17 of 17 items passed, 569 s
    PASS  grid         7 of 7 items passed, 590 s
    PASS  crossings    4 of 4 items passed, 592 s
    PASS  placement    4 of 4 items passed, 598 s
    PASS  lvs          7 of 7 items passed, 831 s
    PASS  parasitics   3 of 3 items passed, 872 s
    PASS  electrical   13 of 13 items passed, 872 s
    PASS  slack        36 of 36 items passed, 879 s
    PASS  corners      11 of 11 items passed, 879 s
    PASS  rtl          6 of 6 items passed, 1104 s
    PASS  power        3 of 3 items passed, 1397 s
    PASS  macros       19 of 19 items passed, 1399 s
    PASS  gatesim      24 of 24 items passed, 1870 s
    PASS  ir           2 of 2 items passed, 2015 s
    PASS  routing      5 of 5 items passed, 2107 s
    PASS  drc          3 of 3 items passed, 2487 s
    PASS  mutants      2 of 2 items passed, 2558 s
    PASS  exceptions   3 of 3 items passed, 2728 s
    PASS  constrained  19 of 19 items passed, 2729 s
    PASS  clocks       13 of 13 items passed, 2730 s
    PASS  sdc          20 of 20 items passed, 2732 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        14 of 14 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spindletree_mmu_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks on the ECO database passed: scan shift through 16 chains of
938 to 940 flops (15,024 scan flops, the new register among them), four-state
reset on the patched RTL and on the netlist, skew 53.8 ps over 15,041 sinks,
Vt share 2.3%, registered outputs. The floorplan check in ECO mode read the
base's chain lengths from its final DEF and passed every item::

    PASS scan balance: 938 to 940 flops a chain; ECO chains 6 take 1 spare flops, the others keep the base's lengths
    PASS scan coverage: 15024 of 15024 scan flops in chains
    PASS spare use: 14 spares in use (1 SDFHx1, 3 INVx1, 4 NOR2xp33, 3 NAND2xp5, 2 AOI22xp5, 1 OAI21xp5), 0 on a tie or open
    PASS spare inputs: 2489 inputs, 0 off their cluster's ties
    PASS spare outputs: 1246 outputs, 0 loaded
    PASS spare chains: 104 spare flops, 0 in a chain, 0 pins on a chain net
    PASS spare clocks: 104 spare flops checked for leaf, 0 astray

Masks
-----

``make eco-masks`` compared the two GDS files of this run layer by layer::

    differs M1 drawing     19/0: 76 instances of VIA_VIA12
    differs M2 drawing     20/0: 60 shapes removed, 77 added in the top; 76 instances of VIA_VIA12; 84 instances of VIA_VIA23
    differs V1 drawing     21/0: 76 instances of VIA_VIA12
    differs V2 drawing     25/0: 84 instances of VIA_VIA23
    differs M3 drawing     30/0: 20 shapes removed, 87 added in the top; 82 instances of VIA_VIA34; 84 instances of VIA_VIA23
    differs V3 drawing     35/0: 82 instances of VIA_VIA34
    differs M4 drawing     40/0: 0 shapes removed, 48 added in the top; 82 instances of VIA_VIA34
    masks to make again: M1 drawing (19/0), M2 drawing (20/0), V1 drawing (21/0), V2 drawing (25/0), M3 drawing (30/0), V3 drawing (35/0), M4 drawing (40/0)

Every other layer of the 42 is equal, among them every front-end layer, V0,
the Vt layers and V4 to M9. The M2 and M3 shapes counted as removed in the top
include the old segments that the splice split where a branch meets them;
their union is unchanged.

Against release 1.3
-------------------

========================================= ========================= =========================
Figure                                    Release 1.3 (r24)         Release 1.4 (r25, ECO)
========================================= ========================= =========================
Setup, function mode, SS                  +50.3 ps                  +50.1 ps
Setup, shift mode, SS                     +1,507.1 ps               +1,507.1 ps
Hold, FF, function and shift              +1.2, +1.2 ps             +1.2, +1.2 ps
Clock skew, sign-off                      40.1 ps                   40.1 ps
Skew, own check                           53.8 ps                   53.8 ps
IR drop VDD, VSS (estimate)               1.72%, 1.42%              1.72%, 1.42%
Virus power (estimate)                    32.33 mW                  32.33 mW
Placed cells                              64,687                    64,687
Spare cells in use                        0 of 1,470                14 of 1,470
Cells added, removed, resized, moved                                0, 0, 0, 0
Nets rerouted                                                       32 (13 as branches)
Masks changed                                                       M1, V1, M2, V2, M3, V3, M4
Scan chains                               938 to 939 flops          938 to 940 flops
Wire length, vias                         513,226 um, 722,625       513,346 um, 722,757
DRC, LVS, router markers                  clean, 0                  clean, 0
Coverage                                  99.75%, 99.10%            99.75%, 99.10%
Mutants                                   29 of 30, 20 of 20        29 of 30, 20 of 20
Throughput, latencies                     3.4014, 4 and 9           3.4014, 4 and 9
========================================= ========================= =========================

Setup moved by 0.25 ps on release 1.3's worst path (the register unit's cycle
counter), within the capacitance that the new wires beside it add; hold,
skew, IR and power are unchanged to the reported digits. The model figures
that moved are in ``doc/integration.rst``: the register port's outputs gated
by the register-port reset net, which gained a branch, are up to 13.8 ps later
at SS.

Not run
-------

* ``make eco-equivalence`` is not part of ``make signoff``; its result on run
  e07's identical database (INCONCLUSIVE) is in ``runs/e06_metal_eco.rst``.
* The views were compared with release 1.3's on run e07's identical database.
