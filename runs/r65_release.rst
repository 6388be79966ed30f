r65 and r66: release run of release 2.3.1
=========================================

Run r65 is the release run of release 2.3.1. Commit ``166c02e`` was cloned
into a fresh folder beside the locked copy, with an empty ``build/``, and
``make signoff`` ran there at the pinned thread counts, in 125 minutes. It
built the three products from synthesis to GDS and their views, checked the
IR sources against the final DEFs, compared each final DEF with its
committed checksum and showed a changed DEF refused for each, compared each
derivative's abstract with the base's and showed two swapped pins refused,
ran the own checks and the floorplan check on the three databases, and ran
the four whole sign-offs with ``--record``, two at a time at 7 threads each.

Checksums, sources, pins and own checks
---------------------------------------

::

    check-bump-sources: 17 VDD and 18 VSS points match build/flow/results/12_final.def: PASS (both grades)
    check-bump-sources: 15 VDD and 18 VSS points match build/compact/results/12_final.def: PASS
    check-bump-sources: 24 VDD and 24 VSS points match build/large_tlb/results/12_final.def: PASS
    check-base: build/flow/results/12_final.def equals the committed checksum 5e1dfab0... (flow/base_def.sha256): PASS
    check-base: build/compact/results/12_final.def equals the committed checksum 5fe50325... (flow/compact_def.sha256): PASS
    check-base: build/large_tlb/results/12_final.def equals the committed checksum 7013a733... (flow/large_tlb_def.sha256): PASS
    check-base-case: a DEF with one coordinate changed is refused: PASS (three times)
    compare-lef: same pins, directions, uses, layers and edges, and each edge's interfaces and pins in the base's order: PASS (both derivatives)
    compare-lef-case: an abstract with two pins swapped is refused: PASS (both derivatives)

    base      skew: clk 62.1 ps; vt-share: 941 SLVT of 65746 (1.4%; LVT 7545, RVT 57260)
              PASS utilization: 47.82% of the core, target 48%; 0 floorplan items failed
    compact   skew: clk 54.4 ps; vt-share: 776 SLVT of 65024 (1.2%; LVT 3902, RVT 60346)
              PASS utilization: 60.00% of the core, window 59.5% to 60.5%; 0 failed
    large-TLB skew: clk 65.6 ps; vt-share: 619 SLVT of 66028 (0.9%)
              PASS utilization: 47.67% of the core, window 47.5% to 48.5%; 0 failed

Scan shift, both reset checks and the registered-outputs check pass on all
three.

Sign-offs
---------

::

    SIGNOFF PASS spindletree_mmu_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spindletree_mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spindletree_mmu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The large-TLB derivative's sign-off ran beside the 1 GHz grade's while the
own checks ran, and the kernel's out-of-memory killer stopped it (its log
ends in ``Killed``; every item until then passed). ``make signoff``
therefore exited 1, with every other part passing. Its final DEF is the one
that passed whole in r62 (``7013a733...``). Run r66 runs that sign-off whole
again in r65's folder, started during the last minutes of the base's 850 MHz
sign-off, with
``signoff run signoff/spindletree_mmu_large_tlb.toml --record -j 5``, in
about 74 minutes::

    SIGNOFF PASS spindletree_mmu_large_tlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal r62's on the same DEF: setup +50.5 ps, hold +6.0 ps, IR
2.21% and 2.33% at 42.61 mW; the mutants are now 29 of 30 and 19 of 20 on
release 2.3.1's testbench.

=========================== ============== ============== ==============
Figure (sign-off)           Base, 850 MHz  Base, 1 GHz    Compact
=========================== ============== ============== ==============
Setup, function mode, SS    +227.8 ps      +51.8 ps       +80.6 ps
Hold, FF                    +6.9 ps        +6.9 ps        +6.6 ps
Worst slew, SS              285.6 ps       285.6 ps       299.0 ps
Port skew, SS               24.8 ps        24.8 ps        27.5 ps
IR VDD, VSS (estimate)      1.78%, 1.40%   2.10%, 1.65%   1.91%, 1.37%
Virus power (estimate)      32.51 mW       38.24 mW       32.59 mW
Cell area                   10,641 um2     10,641 um2     10,668 um2
Wire length                 523,654 um     523,654 um     548,370 um
Mutants, all and control    29/30, 19/20   29/30, 19/20   29/30, 19/20
Lines, branches             99.76, 99.10%  99.76, 99.10%  99.76, 99.10%
=========================== ============== ============== ==============

The 1 GHz grade's worst setup path runs from the miss queue's slot valid to
an entry's state (+51.8 ps, r62 +58.6 ps), and its worst hold end is still a
second-level macro's write data (+6.97 ps in function mode). The compact
derivative's worst slew is now a hold buffer's output; the five pins of the
``test_mode`` net no longer appear.
