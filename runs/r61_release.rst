r61 and r62: release run of release 2.3
=======================================

Run r61 is the release run of release 2.3. Commit ``97f764b`` was cloned into
a fresh folder beside the locked copy, with an empty ``build/``, and ``make
signoff`` ran there at the pinned thread counts. It built the three products
from synthesis to GDS and their views in 17 minutes, checked the IR sources
against the final DEFs, compared each final DEF with its committed checksum
and showed a changed DEF refused for each, compared each derivative's
abstract with the base's and showed two swapped pins refused, ran the own
checks and the floorplan check on the three databases, and started the four
whole sign-offs with ``--record``, two at a time at 7 threads each.

Three of the four sign-offs did not finish in r61. A CI run from a fresh
clone, started beside them, took the machine's memory, and the kernel's
out-of-memory killer stopped the large-TLB derivative's sign-off, then the
1 GHz grade's and the compact derivative's (their logs end in ``Killed``
after 400 to 1,500 s, every item until then passing). The CI run was
stopped. The base at 850 MHz ran whole and passed. Run r62 then ran the
other three configurations whole again, one command each, in the same
folder on the same build, with ``--record``, at most two at a time:
``signoff run signoff/NAME.toml --record`` at 4 or 5 threads. The ``make
signoff`` process itself was ended by a later clean-up whose pattern matched
its command line; the 850 MHz sign-off that it had started ran on to its
verdict, and its checks had all run before.

Checksums, sources and pins
---------------------------

::

    check-bump-sources: 17 VDD and 18 VSS points match build/flow/results/12_final.def: PASS
    check-bump-sources: 15 VDD and 18 VSS points match build/compact/results/12_final.def: PASS
    check-bump-sources: 24 VDD and 24 VSS points match build/large_tlb/results/12_final.def: PASS
    check-base: build/flow/results/12_final.def equals the committed checksum 89bb4d99... (flow/base_def.sha256): PASS
    check-base-case: a DEF with one coordinate changed is refused: PASS
    check-base: build/compact/results/12_final.def equals the committed checksum b38ca64a... (flow/compact_def.sha256): PASS
    check-base-case: a DEF with one coordinate changed is refused: PASS
    check-base: build/large_tlb/results/12_final.def equals the committed checksum 7013a733... (flow/large_tlb_def.sha256): PASS
    check-base-case: a DEF with one coordinate changed is refused: PASS
    compare-lef: same pins, directions, uses, layers and edges, and each edge's interfaces and pins in the base's order: PASS
    compare-lef-case: an abstract with two pins swapped is refused: PASS
    (and the same two lines for the large-TLB derivative's abstract)

Own checks and floorplan check
------------------------------

::

    base      scan-shift: 16 chains, 939 to 939 flops, 15024 scan flops, 64 bits each, 0 failing: PASS
              skew: axi_clk 2.9 ps over 107 sinks, clk 62.1 ps over 15042 sinks, limit 80 ps: PASS
              vt-share: 989 SLVT of 65751 standard cells (1.5%; LVT 8038, RVT 56724), limit 32%: PASS
              outputs-registered: 536 of 536 outputs from a flop (20 through a reset gate): PASS
              FAIL utilization: 48.04% of the core, target 48%
              check_floorplan: 1 failed
    compact   skew: clk 54.4 ps; vt-share: 775 SLVT of 65024 (1.2%); PASS utilization: 60.00%, window 59.5% to 60.5%
    large-TLB scan-shift: 16 chains, 939 to 940 flops; skew: clk 65.6 ps; vt-share: 619 SLVT of 66028 (0.9%)
              PASS utilization: 47.67% of the core, window 47.5% to 48.5%

The reset checks and the registered-outputs check pass on all three. The
floorplan check fails on the base's utilization alone (``runs/r54_revision_1_4.rst``).

Sign-off
--------

::

    SIGNOFF PASS spindletree_mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spindletree_mmu_large_tlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record   (r62)
    SIGNOFF FAIL spindletree_mmu_compact: 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record   (r62)
        fail slew/func/SS: 5 pins over; worst _079731_/B1 0.3504 ns (at most 0.32), _100343_/A2 0.3484 ns (at most 0.32)
        fail slew/shift/SS: 5 pins over; the same pins
    SIGNOFF PASS spindletree_mmu_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record   (r62)

The five pins are the loads of net ``_026612_`` and its driver, the INVx1
``_068964_``, which drives four inputs over a long wire. ``tb/pending`` lists
the two items, and ``signoff run signoff/spindletree_mmu_compact.toml --only
lock,electrical`` then read them as open (lock passes with the narrowed
list).

The base at 850 MHz, item by item in r61::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 82 s
    PASS  bench        15 of 15 items passed, 963 s
    PASS  coverage     3 of 3 items passed, 802 s
    PASS  equiv        6 of 6 items passed, 971 s
    PASS  lvs          7 of 7 items passed, 951 s
    PASS  slack        36 of 36 items passed, 1433 s
    PASS  power        3 of 3 items passed, 1905 s
    PASS  gatesim      24 of 24 items passed, 2564 s
    PASS  ir           2 of 2 items passed, 2639 s
    PASS  drc          3 of 3 items passed, 3232 s
    PASS  mutants      2 of 2 items passed, 3522 s
    PASS  sdc          20 of 20 items passed, 3890 s
    SIGNOFF PASS spindletree_mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A whole sign-off took about 65 minutes, against 22 to 30 in release 2.2.
Shift mode now times 82,801 endpoints against 66,214, because ``scan_en`` is
free there, and the sign-off's constraint audit of each port takes most of
the added time. The mutation run of r61 and r62 uses the testbench of
``97f764b``: survivors 25, 31 and 103 (28 of 30, 19 of 20 in control). The
test that kills mutant 31 came in ``9c34563``; ``signoff run
signoff/spindletree_mmu_1ghz.toml --only bench,coverage,mutants,gatesim``
on that commit's testbench and the same build passed with 29 of 30 and 19 of
20 (survivors 25 and 103), lines 99.76% and branches 99.10%.


Figures
-------

The tables of the release notes, section "Release 2.3", come from the
``report.json`` of each sign-off and its IR logs::

    =========================== ================== ================== ============= ==================
    Figure                      2.0, 850 MHz       2.3, 850 MHz       2.0, 1 GHz    2.3, 1 GHz
    =========================== ================== ================== ============= ==================
    Setup, function mode, SS    +225.7 ps          +234.6 ps          +49.7 ps      +58.6 ps
    Setup, shift mode, SS       +1,487.3 ps        +1,575.9 ps        +1,487.3 ps   +1,575.9 ps
    Hold, FF, function, shift   +6.1, +6.1 ps      +6.9, +6.9 ps      +6.1, +6.1 ps +6.9, +6.9 ps
    Port skew, SS               20.3 ps            24.7 ps            20.3 ps       24.7 ps
    Clock skew, sign-off        33.9 ps            39.6 ps            33.9 ps       39.6 ps
    Skew, own check             54.3 ps            62.1 ps            54.3 ps       62.1 ps
    IR drop VDD, VSS (estimate) 1.73%, 1.35%       1.78%, 1.40%       2.04%, 1.59%  2.10%, 1.65%
    Virus power (estimate)      32.47 mW           32.62 mW           38.19 mW      38.37 mW
    Leakage                     0.027 mW           0.032 mW           0.027 mW      0.032 mW
    Vt mix, SLVT, LVT, RVT      685, 5,192, 58,840 989, 8,038, 56,724 same cells    989, 8,038, 56,724
    Die area, aspect            39,609 um2, 1.296  39,609 um2, 1.296  same          39,609 um2, 1.296
    Utilization                 47.8%              48.04%             same          48.04%
    Placed cells                64,717             65,751             same          65,751
    Wire length                 516,984 um         523,895 um         same          523,895 um
    Coverage, lines, branches   99.75%, 99.10%     99.76%, 99.10%     same          99.76%, 99.10%
    Mutants                     29 of 30, 20 of 20 28 of 30, 19 of 20 same          28 of 30, 19 of 20
    Throughput, latencies       3.4014, 4 and 9    3.4014, 4 and 9    4.0, 4 and 9  4.0, 4 and 9
    =========================== ================== ================== ============= ==================
    
    =========================== ================== ================== ================== ==================
    Figure                      Compact 2.1        Compact 2.3        Large-TLB 2.2      Large-TLB 2.3
    =========================== ================== ================== ================== ==================
    Setup, function mode, SS    +51.5 ps           +80.6 ps           +91.9 ps           +50.5 ps
    Setup, shift mode, SS       +1,489.6 ps        +1,507.9 ps        +1,440.8 ps        +1,376.6 ps
    Hold, FF, function, shift   +7.5, +7.5 ps      +6.6, +6.6 ps      +6.6, +6.6 ps      +6.0, +6.2 ps
    Port skew, SS               21.4 ps            27.8 ps            15.5 ps            21.0 ps
    Clock skew, sign-off        34.3 ps            42.9 ps            30.7 ps            43.8 ps
    Skew, own check             59.4 ps            54.4 ps            41.7 ps            65.6 ps
    IR drop VDD, VSS (estimate) 1.91%, 1.84%       1.91%, 1.37%       1.76%, 1.35%       2.21%, 2.33%
    Virus power (estimate)      32.79 mW           32.59 mW           42.61 mW           42.61 mW
    Leakage                     0.024 mW           0.028 mW           0.025 mW           0.023 mW
    Vt mix, SLVT, LVT, RVT      535, 3,438, 60,794 775, 3,902, 60,347 591, 3,282, 62,060 619, 3,464, 61,945
    Die area, aspect            31,657 um2, 1.295  31,657 um2, 1.295  52,133 um2, 1.297  52,133 um2, 1.297
    Utilization                 60.0%              60.00%             47.6%              47.67%
    Placed cells                64,767             65,024             65,933             66,028
    Wire length                 544,595 um         548,368 um         592,541 um         616,291 um
    Coverage, lines, branches   99.75%, 99.10%     99.76%, 99.10%     99.76%, 99.11%     99.76%, 99.11%
    Mutants                     29 of 30, 20 of 20 28 of 30, 19 of 20 29 of 30, 20 of 20 28 of 30, 19 of 20
    Throughput, latencies       3.4014, 4 and 9    3.4014, 4 and 9    3.4014, 4 and 9    3.4014, 4 and 9
    =========================== ================== ================== ================== ==================
    

In r62 the large-TLB derivative's sign-off took about 100 minutes beside
others, the compact derivative's about 60 and the 1 GHz grade's about 50. ``runs/signoff.csv`` holds the rows
that ``--record`` wrote for the base at both grades and the large-TLB
derivative; the compact derivative failed and wrote none, so its rows are
still release 2.1's.
