r68: release run of release 2.4
===============================

Run r68 is the release run of release 2.4. Commit ``b33ab7e`` was cloned
into a fresh folder beside the locked copy, with an empty ``build/``, and
``make signoff`` ran there at the pinned thread counts. It exited 0 after
4,534 s (76 minutes). It built the three products from synthesis to GDS and
their views, checked the IR sources against the final DEFs, compared each
final DEF with its committed checksum and showed a changed DEF refused for
each, compared each derivative's abstract with the base's and showed two
swapped pins refused, ran the own checks and the floorplan check on the
three databases, and ran the four whole sign-offs with ``--record``, two at
a time at 7 threads each. The machine's used memory peaked at 41.9 GB of
47 GB (sampled every 30 s), while the own checks ran beside the 1 GHz and
large-TLB sign-offs; no process was stopped.

Checksums, sources, pins and own checks
---------------------------------------

::

    check-bump-sources: 17 VDD and 18 VSS points match build/flow/results/12_final.def: PASS (both grades)
    check-bump-sources: 15 VDD and 18 VSS points match build/compact/results/12_final.def: PASS
    check-bump-sources: 24 VDD and 24 VSS points match build/large_tlb/results/12_final.def: PASS
    check-base: build/flow/results/12_final.def equals the committed checksum 35a06847... (flow/base_def.sha256): PASS
    check-base: build/compact/results/12_final.def equals the committed checksum ca6b526e... (flow/compact_def.sha256): PASS
    check-base: build/large_tlb/results/12_final.def equals the committed checksum 2ef791f6... (flow/large_tlb_def.sha256): PASS
    check-base-case: a DEF with one coordinate changed is refused: PASS (three times)
    compare-lef: same pins, directions, uses, layers and edges, and each edge's interfaces and pins in the base's order: PASS (both derivatives)
    compare-lef-case: an abstract with two pins swapped is refused: PASS (both derivatives)

    base      skew: clk 44.6 ps; vt-share: 2801 SLVT of 65416 (4.3%; LVT 7899, RVT 54716)
              PASS utilization: 47.90% of the core, target 48%; check_floorplan: all passed
    compact   skew: clk 38.3 ps; vt-share: 604 SLVT of 65445 (0.9%; LVT 5266, RVT 59575)
              PASS utilization: 60.04% of the core, window 59.5% to 60.5%; check_floorplan: all passed
    large-TLB skew: clk 67.5 ps; vt-share: 636 SLVT of 66341 (1.0%; LVT 3672, RVT 62033)
              PASS utilization: 47.64% of the core, window 47.5% to 48.5%; check_floorplan: all passed

Scan shift (16 chains of 939 flops; 939 to 940 in the large-TLB
derivative), both reset checks and the registered-outputs check pass on all
three. The final DEFs are those of the development run r67, byte for byte.

Sign-offs
---------

::

    SIGNOFF PASS spindletree_mmu_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spindletree_mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spindletree_mmu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spindletree_mmu_large_tlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================== ============== ============== ============== ==============
Figure (sign-off)           Base, 850 MHz  Base, 1 GHz    Compact        Large-TLB
=========================== ============== ============== ============== ==============
Setup, function mode, SS    +229.5 ps      +53.5 ps       +91.3 ps       +71.6 ps
Hold, FF                    +5.5 ps        +5.5 ps        +7.6 ps        +8.9 ps
Worst slew, SS              293.2 ps       293.2 ps       289.6 ps       262.4 ps
Port skew                   20.2 ps        20.2 ps        16.1 ps        32.7 ps
Clock skew                  31.3 ps        31.3 ps        31.9 ps        42.0 ps
IR VDD, VSS (estimate)      1.68%, 1.40%   1.98%, 1.65%   1.96%, 1.67%   2.21%, 1.91%
Virus power (estimate)      32.60 mW       38.34 mW       32.56 mW       42.38 mW
Placed cells                65,416         65,416         65,445         66,341
Cell area                   10,671 um2     10,671 um2     10,682 um2     10,822 um2
Wire length                 521,371 um     521,371 um     547,109 um     611,154 um
Mutants, all and control    29/30, 19/20   29/30, 19/20   29/30, 19/20   29/30, 19/20
Lines, branches             99.76, 99.46%  99.76, 99.46%  99.76, 99.46%  99.76, 99.47%
=========================== ============== ============== ============== ==============

The base's worst setup path at both grades runs from ``req0_valid`` into
port 0's lookup register; its worst hold is +5.5 ps at the register port's
input ``axi_wdata[4]`` in shift mode at FF, and +6.7 ps in function mode at
a second-level macro's write data. The compact derivative's and the
large-TLB derivative's worst setup paths run into a miss-queue entry's
state. The workload gives 3.4014 translations per ns in each of the four
windows at 850 MHz and 4.0 at 1 GHz, with hit latencies of 4 and 9 cycles,
on all four configurations. Mutants 25 (a constant bit of the miss queue's
tail write) and 103 (``write_waiting`` inverted) survive, as in release
2.3.1. The records are in ``runs/signoff.csv``.

IR maps
-------

``make ir-map`` drew ``doc/ir_map_*.png`` from the base's 850 MHz sign-off
(32.60 mW), ``doc/compact_ir_map_*.png`` (32.56 mW) and
``doc/large_tlb_ir_map_*.png`` (42.38 mW) from r68's voltage files.

Views against release 2.3.1
---------------------------

Release 2.3.1's base was built again from ``166c02e`` in a folder of its
own, and its final DEF equals its checksum ``5e1dfab0...``. ``make
compare-views`` against those views finds the LEF equal, the same 1,204
pins and the same arcs in all six models, and the same SDC commands; it
stops on three differences, the reference pins of the three SDC views
(``doc/integration.rst``).

CI
--

``.ci/run`` from a fresh clone of ``1a3162b`` with an empty ``HOME`` passed
in 614 s after r68 ended (``ci: 613 s in all, exit 0``), and again from a
fresh clone of ``875673b``, the last commit with the records and documents,
in 707 s (``ci: 707 s in all, exit 0``).
