r44: release run of release 2.1
================================

Run r44 is the release run of release 2.1. Commit ``1284790`` was cloned into
a fresh folder beside the locked copy, with an empty ``build/``, and ``make
signoff`` ran there at the pinned thread counts. It built the base from
synthesis to GDS and its views with the 1 GHz constraints, then the compact
derivative in ``build/compact`` with the 850 MHz constraints and
``flow/compact.tcl``. It checked the IR sources of all three configurations
against their final DEFs, compared each final DEF with its committed
checksum and showed a changed DEF refused for each, compared the
derivative's abstract with the base's and showed two swapped pins refused,
then ran three whole sign-offs with ``--record``: the base at 1 GHz while the
base's own checks and floorplan check ran, the base at 850 MHz, and the
derivative while its own checks and floorplan check ran. It took 8,477 s and
exited 0.

A first start of r44 from a folder with no locked copy beside it was stopped
after its flows, because its ``lock`` items would have read "not applicable".
Its checksums had already matched.

Checksums, sources and pins
---------------------------

::

    check-bump-sources: 17 VDD and 18 VSS points match build/flow/results/12_final.def: PASS
    check-bump-sources: 17 VDD and 18 VSS points match build/flow/results/12_final.def: PASS
    check-bump-sources: 15 VDD and 18 VSS points match build/compact/results/12_final.def: PASS
    check-base: build/flow/results/12_final.def equals the committed checksum 1adcfc8653fb3f783b0b3ff7f6c4c8cfc3a5699950d5fef3cbe8d96cc1746b94 (flow/base_def.sha256): PASS
    check-base-case: a DEF with one coordinate changed is refused: PASS
    check-base: build/compact/results/12_final.def equals the committed checksum 584d8c229de6a12c6ace408e3b3cf23e0aadc6d0bb134cb6153b012a43172122 (flow/compact_def.sha256): PASS
    check-base-case: a DEF with one coordinate changed is refused: PASS
    compare-lef: same pins, directions, uses, layers and edges, and each edge's interfaces and pins in the base's order: PASS
    compare-lef-case: an abstract with two pins swapped is refused: PASS

The base's final DEF is release 2.0's, and the derivative's is r43's and
r42's.

Sign-off
--------

::

    SIGNOFF PASS spindletree_mmu_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spindletree_mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spindletree_mmu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The base's two runs read exactly r37's figures. ``record`` wrote the
derivative's first row to ``runs/signoff.csv``. The derivative's run, item by
item::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 75 s
    PASS  placement    4 of 4 items passed, 79 s
    PASS  structure    7 of 7 items passed, 92 s
    PASS  design       14 of 14 items passed, 117 s
    PASS  grid         7 of 7 items passed, 174 s
    PASS  equiv        6 of 6 items passed, 256 s
    PASS  coverage     3 of 3 items passed, 476 s
    PASS  bench        15 of 15 items passed, 518 s
    PASS  lvs          7 of 7 items passed, 539 s
    PASS  parasitics   3 of 3 items passed, 708 s
    PASS  electrical   13 of 13 items passed, 708 s
    PASS  slack        36 of 36 items passed, 712 s
    PASS  corners      11 of 11 items passed, 712 s
    PASS  crossings    4 of 4 items passed, 719 s
    PASS  rtl          6 of 6 items passed, 893 s
    PASS  power        3 of 3 items passed, 1064 s
    PASS  macros       19 of 19 items passed, 1157 s
    PASS  routing      5 of 5 items passed, 1363 s
    PASS  ir           2 of 2 items passed, 1436 s
    PASS  gatesim      24 of 24 items passed, 1436 s
    PASS  drc          3 of 3 items passed, 1679 s
    PASS  mutants      2 of 2 items passed, 1818 s
    PASS  exceptions   3 of 3 items passed, 2565 s
    PASS  constrained  19 of 19 items passed, 2567 s
    PASS  clocks       13 of 13 items passed, 2567 s
    PASS  sdc          20 of 20 items passed, 2570 s
    PASS  goals        8 of 8 items passed, 0 s

Own checks and floorplan check
------------------------------

On the base they read as in r37. On the derivative::

    scan-shift: 16 chains, 939 to 939 flops, 15024 scan flops, 64 bits each, 0 failing: PASS (2 s)
    reset-unknown: rtl, 20 control outputs over 938 cycles (24 core and 34 register-port cycles in reset), 0 unknown, 0 not low in reset: PASS (0 s)
    reset-unknown: 12_final, 20 control outputs over 938 cycles (24 core and 34 register-port cycles in reset), 0 unknown, 0 not low in reset: PASS (2 s)
    skew: axi_clk 4.8 ps over 107 sinks, clk 59.4 ps over 15036 sinks, 0 unclocked, on 12_final with extracted parasitics, limit 80 ps: PASS (5 s)
    vt-share: 535 SLVT of 64767 standard cells (0.8%; LVT 3438, RVT 60794) on 12_final, limit 32%: PASS (1 s)
    outputs-registered: 536 of 536 outputs from a flop (20 through a reset gate), farthest flop 210.2 um from scan_out[9], on 12_final: PASS (0 s)

The floorplan check on the derivative's final DEF passed all 70 items, among
them::

    PASS outline: core 154.17 x 200.34 um, 30886 um2 against 30886 planned
    PASS utilization: 60.00% of the core, window 59.5% to 60.5%
    PASS pin tracks east: 675 pins on M4, fewest tracks a pin 2.59 at 103.21 to 108.30 um, 42 pins, at least 2.5
    PASS scan balance: 939 to 939 flops a chain
    PASS spare reach: farthest site 16.69 um from a cluster at (155.22 137.29), 0 of 1546 rows beyond 20.0 um
    PASS spare clocks: 99 spare flops checked for leaf, 0 astray

The derivative against release 2.0 at 850 MHz
---------------------------------------------

Release 2.0's figures are r37's; r44 rebuilt the same DEF and its 850 MHz
sign-off read the same figures. Sign-off figures unless the row says
otherwise.

=================================== ======================= ======================= =======================
Figure                              Specification or goal   Release 2.0, 850 MHz    Compact derivative
=================================== ======================= ======================= =======================
Setup, function mode, SS            1.176 ns                +225.7 ps               +51.5 ps
Setup, shift mode, SS               100 MHz                 +1,487.3 ps             +1,489.6 ps
Hold, FF, function and shift        no violation            +6.1, +6.1 ps           +7.5, +7.5 ps
Port slack by interface             budgets                 integration notes       integration notes
Port skew, SS, clk                  5% of period            20.3 ps                 21.4 ps
Clock skew, sign-off                80 ps                   33.9 ps                 34.3 ps
Skew, own check                     80 ps                   54.3 ps                 59.4 ps
IR drop VDD, VSS (estimate)         2.4% at virus power     1.73%, 1.35%            1.91%, 1.84%
Virus power (estimate)              at most 34.0 mW (goal)  32.47 mW                32.79 mW
Leakage (power corner)                                      0.027 mW                0.024 mW
Vt mix, RVT, LVT, SLVT              SLVT under 32%          58,840, 5,192, 685      60,794, 3,438, 535
Die area, aspect                    39,609 um2; 31,690 um2  39,609 um2, 1.296       31,657 um2, 1.295
Utilization, floorplan check        48%; 60% in the slot    47.8%                   60.0%
Placed cells                        at most 66,000 (goal)   64,717                  64,767
Spare cells                         20 um reach             1,470 in 105 clusters   1,386 in 99 clusters
Scan chains                         16                      939 flops each          939 flops each
Wire length                                                 516,984 um              544,595 um
Global-route edges over the cut     none after repair       4 first pass            9 first pass, 0 after
capacity (layout tool)                                                              repair
DRC, LVS, router markers            clean                   clean, 0                clean, 0
Coverage, lines and branches        90%                     99.75%, 99.10%          99.75%, 99.10%
Mutants                             85% of 30, 70% of 20    29 of 30, 20 of 20      29 of 30, 20 of 20
Throughput, latencies               3.4 per ns, 5 and 9     3.4014, 4 and 9         3.4014, 4 and 9
=================================== ======================= ======================= =======================

* Setup is 174 ps thinner than the base's at 850 MHz, because the base is
  laid out at 1 GHz and the derivative at 850 MHz, in 20% less area at 25%
  more density. The worst path is the 32-bit cycle counter of
  ``u_registers``, as in release 1.3.
* Hold at FF is +7.5 ps, at a second-level TLB macro's write data, as in the
  base; sign-off reads it 2.6 ps below the layout tool's +10.1 ps.
* The own skew check reads 5.1 ps more than the base's over more densely
  placed sinks, and the sign-off's tree skew is 0.4 ps more.
* IR rises by 0.18 points on VDD and 0.49 on VSS: the same grid feeds 80% of
  the area with 15 VDD source points instead of 17, because the sites at
  x = 150 stand half off the die. The worst VDD point is a macro clock buffer
  at (105.5, 117.5) um under the joint of way 3 and the walk cache, and the
  worst VSS point another at (63.0, 113.9) um beside the fault buffer
  (``doc/compact_ir_map_vdd.png``, ``doc/compact_ir_map_vss.png``).
* Wire length is 5.3% longer at the higher density and with the shorter
  bands.
* The derivative has 50 more placed cells than the base: the 53 hold buffers
  of the shift-mode hold stage, 84 fewer spare cells, and a netlist
  synthesized at 850 MHz instead of 1 GHz.

Worst paths
-----------

From ``make compact-timing-paths`` on r44's derivative with its sign-off
extraction. Setup at SS::

    Startpoint: u_registers.count_cycles[0]$_DFF_P_
    Endpoint: u_registers.count_cycles[31]$_DFF_P_
      largest stages:
       3.45   61.58  115.53  354.98 v u_registers.count_cycles[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
       2.55   24.21   55.51  410.49 v _070808_/Y (OR2x2_ASAP7_75t_R)
       2.27   29.97   46.33  973.45 v _070825_/Y (OR3x1_ASAP7_75t_L)
      totals:
                            1292.04   data arrival time
                     -35.00 1345.30   clock uncertainty
                      26.42 1371.72   clock reconvergence pessimism
                     -28.25 1343.47   library setup time
                              51.43   slack (MET)

Hold at FF, function and shift mode alike::

    Startpoint: u_miss_path.u_l2_tlb.sram_write_data[32]$_DFFE_PP_
    Endpoint: u_miss_path.u_l2_tlb.g_way[3].u_sram.u_macro
      largest stages:
       3.85   32.38   48.32  167.67 ^ u_miss_path.u_l2_tlb.sram_write_data[32]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
              88.83   26.14  214.20 v u_miss_path.u_l2_tlb.g_way[3].u_sram.u_macro/wd_in[32] (fakeram_256x128)
      totals:
                             214.20   data arrival time
                       8.00  166.20   clock uncertainty
                      -9.30  156.90   clock reconvergence pessimism
                      50.00  206.90   library hold time
                               7.30   slack (MET)

(The excerpt reads the sign-off extraction in the layout tool, 7.3 ps; the
sign-off itself reads 7.5 ps.)

Not done
--------

The views of the derivative were read by the LEF comparison and the
reference-pin check only; ``make read-views`` was not run on them. The worst
paths of the base were not taken again, since its database is r37's.
