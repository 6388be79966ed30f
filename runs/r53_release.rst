r53: release run of release 2.2
================================

Run r53 is the release run of release 2.2. Commit ``6edd5ce`` was cloned into
a fresh folder beside the locked copy, with an empty ``build/``, and ``make
signoff`` ran there at the pinned thread counts. It built the base from
synthesis to GDS and its views with the 1 GHz constraints, then the compact
derivative in ``build/compact`` and the large-TLB derivative in
``build/large_tlb``, both with the 850 MHz constraints and their own
settings. It checked the IR sources of all four configurations against the
final DEFs, compared each final DEF with its committed checksum and showed a
changed DEF refused for each, compared each derivative's abstract with the
base's and showed two swapped pins refused, then ran four whole sign-offs
with ``--record``, two at a time at 7 threads each: the base at 1 GHz and
then at 850 MHz beside the large-TLB derivative and then the compact one,
while the own checks and the floorplan check ran on the three databases.
It took 3,524 s and exited 0: the three builds 421 s (14:12:37 to 14:19:38),
the sign-offs of the base about 25 and 22 minutes, of the large-TLB
derivative 30 and of the compact one 21.

Run r52, the first start from a fresh clone of ``2c98ddf``, built the three
products and matched all three checksums, then stopped at the LEF
comparison, because the large-TLB derivative's abstract path was bound before
its folder was named and read as an empty folder. ``6edd5ce`` binds it
afterwards. No sign-off ran in r52.

Checksums, sources and pins
---------------------------

::

    check-bump-sources: 17 VDD and 18 VSS points match build/flow/results/12_final.def: PASS
    check-bump-sources: 17 VDD and 18 VSS points match build/flow/results/12_final.def: PASS
    check-bump-sources: 15 VDD and 18 VSS points match build/compact/results/12_final.def: PASS
    check-bump-sources: 24 VDD and 24 VSS points match build/large_tlb/results/12_final.def: PASS
    check-base: build/flow/results/12_final.def equals the committed checksum 1adcfc8653fb3f783b0b3ff7f6c4c8cfc3a5699950d5fef3cbe8d96cc1746b94 (flow/base_def.sha256): PASS
    check-base-case: a DEF with one coordinate changed is refused: PASS
    check-base: build/compact/results/12_final.def equals the committed checksum 584d8c229de6a12c6ace408e3b3cf23e0aadc6d0bb134cb6153b012a43172122 (flow/compact_def.sha256): PASS
    check-base-case: a DEF with one coordinate changed is refused: PASS
    check-base: build/large_tlb/results/12_final.def equals the committed checksum 5f2227df3f7dab682fd644ea9a5542048d67c17159b0ea1d5f9c2f3b001fc6bf (flow/large_tlb_def.sha256): PASS
    check-base-case: a DEF with one coordinate changed is refused: PASS
    compare-lef: build/flow/views/spindletree_mmu.lef 174.852 x 226.53 um, 1206 pins; build/compact/views/spindletree_mmu_compact.lef 156.33 x 202.5 um, 1206 pins
    compare-lef: same pins, directions, uses, layers and edges, and each edge's interfaces and pins in the base's order: PASS
    compare-lef-case: an abstract with two pins swapped is refused: PASS
    compare-lef: build/flow/views/spindletree_mmu.lef 174.852 x 226.53 um, 1206 pins; build/large_tlb/views/spindletree_mmu_large_tlb.lef 200.502 x 260.01 um, 1206 pins
    compare-lef: same pins, directions, uses, layers and edges, and each edge's interfaces and pins in the base's order: PASS
    compare-lef-case: an abstract with two pins swapped is refused: PASS

The base's final DEF is release 2.0's, the compact derivative's is release
2.1's, and the large-TLB derivative's is the one that r48 made and r49
rebuilt, on which r50 ran the derivative's first whole sign-off.

Sign-off
--------

::

    SIGNOFF PASS spindletree_mmu_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spindletree_mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spindletree_mmu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spindletree_mmu_large_tlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The base's and the compact derivative's runs read exactly the figures of
r44. ``record`` wrote the large-TLB derivative's first row to
``runs/signoff.csv``, with r50's figures. Its run, item by item::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    7 of 7 items passed, 45 s
    PASS  design       14 of 14 items passed, 46 s
    PASS  bench        15 of 15 items passed, 122 s
    PASS  coverage     3 of 3 items passed, 162 s
    PASS  crossings    4 of 4 items passed, 162 s
    PASS  equiv        6 of 6 items passed, 265 s
    PASS  lvs          7 of 7 items passed, 411 s
    PASS  rtl          6 of 6 items passed, 418 s
    PASS  placement    4 of 4 items passed, 547 s
    PASS  electrical   13 of 13 items passed, 625 s
    PASS  parasitics   3 of 3 items passed, 626 s
    PASS  corners      11 of 11 items passed, 627 s
    PASS  slack        36 of 36 items passed, 628 s
    PASS  grid         7 of 7 items passed, 628 s
    PASS  gatesim      24 of 24 items passed, 780 s
    PASS  power        3 of 3 items passed, 904 s
    PASS  ir           2 of 2 items passed, 1168 s
    PASS  macros       19 of 19 items passed, 1229 s
    PASS  drc          3 of 3 items passed, 1309 s
    PASS  mutants      2 of 2 items passed, 1398 s
    PASS  exceptions   3 of 3 items passed, 1482 s
    PASS  clocks       13 of 13 items passed, 1483 s
    PASS  constrained  19 of 19 items passed, 1483 s
    PASS  sdc          20 of 20 items passed, 1484 s
    PASS  routing      5 of 5 items passed, 1763 s
    PASS  goals        9 of 9 items passed, 0 s

The bench item includes the derivative's extra bench (``large_tlb_tb``,
tests ``residency``, ``bank_alias`` and ``invalidate_page``), and coverage
and mutants count both benches.

Own checks and floorplan check
------------------------------

On the base and the compact derivative they read as in r44. On the
large-TLB derivative::

    scan-shift: 16 chains, 939 to 940 flops, 15030 scan flops, 64 bits each, 0 failing: PASS (2 s)
    reset-unknown: rtl, 20 control outputs over 938 cycles (24 core and 34 register-port cycles in reset), 0 unknown, 0 not low in reset: PASS (0 s)
    skew: axi_clk 8.3 ps over 107 sinks, clk 41.7 ps over 15077 sinks, 0 unclocked, on 12_final with extracted parasitics, limit 80 ps: PASS (4 s)
    vt-share: 591 SLVT of 65933 standard cells (0.9%; LVT 3282, RVT 62060) on 12_final, limit 32%: PASS (0 s)
    outputs-registered: 536 of 536 outputs from a flop (20 through a reset gate), farthest flop 299.7 um from scan_out[13], on 12_final: PASS (1 s)

The floorplan check passed all 66 items on the base's final DEF, all 70 on
the compact derivative's and all 78 on the large-TLB derivative's, among
them::

    PASS outline: core 198.34 x 257.85 um, 51142 um2 against 51142 planned
    PASS utilization: 47.62% of the core, window 47.5% to 48.5%
    PASS aspect: height over width 1.300
    PASS pin tracks east: 675 pins on M4, fewest tracks a pin 2.59 at 120.16 to 125.24 um, 42 pins, at least 2.5
    PASS pin tracks north: 108 pins on M5, fewest tracks a pin 2.72 at 68.60 to 73.69 um, 40 pins, at least 2.5
    PASS scan balance: 939 to 940 flops a chain
    PASS spare reach: farthest site 17.74 um from a cluster at (20.90 137.56), 0 of 2238 rows beyond 20.0 um
    PASS spare mix: 130 clusters, 1820 cells, widest 2.43 um

The area, not the macro row, sets the derivative's width: the row with its
four channels needs 197.76 um of the 198.34 um core, so the window keeps its
47.5% floor and the check prints no note about the row.

After the run, ``make large-port-bands`` on the derivative's placed and final
DEFs found every port's registers in its own pins' band (run r45), and
``make large-port-timing``, ``make large-timing-paths``, ``make
large-read-views`` and ``make compact-read-views`` read the derivatives'
databases and views in the same folder.

The large-TLB derivative against release 2.0 at 850 MHz
-------------------------------------------------------

Release 2.0's figures are r37's, which r44 and r53 read again. Sign-off
figures unless the row says otherwise.

=================================== ======================= ======================= =======================
Figure                              Specification or goal   Release 2.0, 850 MHz    Large-TLB derivative
=================================== ======================= ======================= =======================
Setup, function mode, SS            1.176 ns                +225.7 ps               +91.9 ps
Setup, shift mode, SS               100 MHz                 +1,487.3 ps             +1,440.8 ps
Hold, FF, function and shift        no violation            +6.1, +6.1 ps           +6.6, +6.6 ps
Port slack by interface             budgets                 integration notes       integration notes;
                                                                                    worst +92.5 ps setup
                                                                                    (``xltP_ready`` in)
Port skew, SS, clk                  5% of period            20.3 ps                 15.5 ps
Clock skew, sign-off                80 ps                   33.9 ps                 30.7 ps
Skew, own check                     80 ps                   54.3 ps                 41.7 ps
IR drop VDD, VSS (estimate)         2.4% at virus power     1.73%, 1.35%            1.76%, 1.35%
Virus power (estimate)              34.0 mW; 45.0 mW (goal) 32.47 mW                42.61 mW, 25.65 mW of
                                                                                    it macros
Leakage (power corner)                                      0.027 mW                0.025 mW
Vt mix, RVT, LVT, SLVT              SLVT under 32%          58,840, 5,192, 685      62,060, 3,282, 591
Die area, aspect                    39,609 um2; 50,000 to   39,609 um2, 1.296       52,133 um2, 1.297
                                    54,000 um2
Utilization, floorplan check        48%                     47.8%                   47.6%
Placed cells                        66,000; 68,000 (goals)  64,717                  65,933
Macros                              twelve                  12 (four 256x128)       16 (eight 256x128)
Spare cells                         20 um reach             1,470 in 105 clusters   1,820 in 130 clusters
Scan chains                         16                      939 flops each          939 to 940 flops
Wire length                                                 516,984 um              592,541 um
Global-route edges over the derated                         4 first pass            5 first pass, 2 after
capacity (layout tool)                                                              repair
DRC, LVS, router markers            clean                   clean, 0                clean, 0
Coverage, lines and branches        90%                     99.75%, 99.10%          99.76%, 99.11%
Mutants                             85% of 30, 70% of 20    29 of 30, 20 of 20      29 of 30, 20 of 20
Throughput, latencies               3.4 per ns, 5 and 9     3.4014, 4 and 9         3.4014, 4 and 9
=================================== ======================= ======================= =======================

* Setup is 134 ps thinner than the base's, which is laid out at 1 GHz. The
  worst path runs from port 2's output queue to a clock gate's enable. The
  second-level read through a way select and compare has +132.2 ps, so the
  unit has no registers per pair.
* Hold at FF is +6.6 ps in both modes, at a second-level macro's write data,
  as in the base. The layout tool's own worst hold at FF is +10.1 ps, the
  routed hold margin, and it reads this path at +7.2 ps on the sign-off's
  extraction.
* IR stays within 0.03 points of the base on VDD and equal on VSS. The worst
  VDD point is the macro clock buffer ``clkbuf_macro_4`` at (108.8, 173.1) um
  under the row near its centre, and the worst VSS point the cell ``_068641_``
  (``doc/large_tlb_ir_map_vdd.png``, ``doc/large_tlb_ir_map_vss.png``, from
  r50's run, whose database is r53's).
* Virus power counts 2.4 mW for each of the eight 256x128 macros, although a
  lookup or fill enables one bank, so the figure is conservative.
* The extra 1,216 placed cells are the bank selects and four more sweep
  compares, 350 more spare cells, more taps, the 36 buffers of the
  shift-mode hold stage and a netlist synthesized at 850 MHz.

Worst paths
-----------

From ``make large-timing-paths`` on r53's database with its sign-off
extraction. Setup at SS::

    Startpoint: u_port2.u_output_queue.occupied[1]$_DFF_P_
    Endpoint: clockgate$_1489 (rising clock gating-check end-point clocked by clk)
      largest stages:
      36.57  103.03  107.63 1054.66 v _094068_/Y (OR3x4_ASAP7_75t_L)
       4.18   33.01   82.60  331.86 ^ u_port2.u_output_queue.occupied[1]$_DFF_P_/QN (SDFHx4_ASAP7_75t_R)
       2.39   27.54   70.95  642.95 ^ _079780_/Y (XOR2x2_ASAP7_75t_R)
      totals:
                            1178.67   data arrival time
                     -35.00 1319.15   clock uncertainty
                      23.03 1342.18   clock reconvergence pessimism
                     -71.93 1270.26   library setup time
                              91.59   slack (MET)

The second-level read and way compare at SS::

    Startpoint: u_miss_path.u_l2_tlb.g_way[3].g_bank[1].u_sram.u_macro
    Endpoint: u_miss_path.u_l2_tlb.stage4_ppn[0]$_DFF_P_
      largest stages:
      20.16   15.68  239.80  506.80 v u_miss_path.u_l2_tlb.g_way[3].g_bank[1].u_sram.u_macro/rd_out[7] (fakeram_256x128)
      13.74   94.61  153.84 1070.69 v _095037_/Y (AO222x2_ASAP7_75t_R)
       2.10   32.91   82.10  588.90 v _080903_/Y (AO32x1_ASAP7_75t_R)
      totals:
                            1206.69   data arrival time
                     -35.00 1352.37   clock uncertainty
                      10.86 1363.23   clock reconvergence pessimism
                     -24.32 1338.92   library setup time
                             132.23   slack (MET)

Hold at FF, function and shift mode alike::

    Startpoint: u_miss_path.u_l2_tlb.sram_write_data[80]$_DFFE_PP_
    Endpoint: u_miss_path.u_l2_tlb.g_way[1].g_bank[0].u_sram.u_macro
      largest stages:
       1.13   15.26   37.40  177.01 ^ u_miss_path.u_l2_tlb.sram_write_data[80]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
              92.48   36.14  236.25 v u_miss_path.u_l2_tlb.g_way[1].g_bank[0].u_sram.u_macro/wd_in[80] (fakeram_256x128)
       2.37   10.60   16.38  193.40 ^ hold18473/Y (BUFx2_ASAP7_75t_R)
      totals:
                             236.25   data arrival time
                       8.00  189.62   clock uncertainty
                     -10.55  179.07   clock reconvergence pessimism
                      50.00  229.07   library hold time
                               7.18   slack (MET)

(The excerpt reads the sign-off extraction in the layout tool, 7.2 ps; the
sign-off itself reads 6.6 ps.)

Views read
----------

``make compact-read-views`` found no interface whose own residual exceeds
3 ps. ``make large-read-views`` found one: the shift-mode hold at
``xlt1_ready``, where the models read 5.4 ps (FF), 6.9 ps (TT) and 9.3 ps (SS)
less than the flat block once the uncertainty and the clock driver are
counted. The models are pessimistic there, and the flat worst port is
``xlt3_ready``. The residual was not traced further.

Not done
--------

The worst paths of the base and the compact derivative were not taken
again, since their databases are r37's and r43's.
