r36 and r37: release run of release 2.0
=======================================

Run r36 built r34's flow on the main tree (commit ``0b32ce8``'s flow) and
signed its database off whole at 1 GHz. Its final DEF equalled r34's byte for
byte, and its checksum became the released base (``flow/base_def.sha256``,
commit ``2f3c818``). The whole sign-off passed every check but ``record``,
which failed because ``runs/signoff.csv`` had no row for the new
configuration yet; the release run writes that row.

Run r37 is the release run of release 2.0. Commit ``2f3c818`` was cloned into
a fresh folder with an empty ``build/``, and ``make signoff`` ran there at the
pinned thread counts. It built the base from synthesis to GDS and its views,
checked the IR sources against the final DEF for both configurations,
compared the final DEF with the committed checksum, showed that a changed DEF
is refused, signed the base off at 1 GHz with ``--record`` while the own
checks and the floorplan check ran, and then signed it off at 850 MHz with
``--record``. It took 6,935 s and exited 0.

Base checksum
-------------

::

    check-reference-pins: build/flow/views/spindletree_mmu_func_1ghz.sdc: 2398 reference pins, none on a spare cell: PASS
    check-reference-pins: build/flow/views/spindletree_mmu_shift.sdc: 2398 reference pins, none on a spare cell: PASS
    check-reference-pins: build/flow/views/spindletree_mmu_func.sdc: 2398 reference pins, none on a spare cell: PASS
    check-bump-sources: 17 VDD and 18 VSS points match build/flow/results/12_final.def: PASS
    check-base: build/flow/results/12_final.def equals the released base 1adcfc8653fb3f783b0b3ff7f6c4c8cfc3a5699950d5fef3cbe8d96cc1746b94: PASS
    check-base: build/cases/changed_final.def 67f04d3f...aa616e differs from the released base 1adcfc86...746b94: FAIL
    check-base-case: a DEF with one coordinate changed is refused: PASS

Sign-off at 1 GHz
-----------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 66 s
    PASS  structure    7 of 7 items passed, 76 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 120 s
    PASS  bench        15 of 15 items passed, 120 s
    PASS  placement    4 of 4 items passed, 211 s
    PASS  coverage     3 of 3 items passed, 239 s
    PASS  crossings    4 of 4 items passed, 243 s
    PASS  equiv        6 of 6 items passed, 365 s
    PASS  grid         7 of 7 items passed, 562 s
    PASS  lvs          7 of 7 items passed, 615 s
    PASS  rtl          6 of 6 items passed, 775 s
    PASS  parasitics   3 of 3 items passed, 956 s
    PASS  electrical   13 of 13 items passed, 957 s
    PASS  slack        36 of 36 items passed, 961 s
    PASS  corners      11 of 11 items passed, 961 s
    PASS  power        3 of 3 items passed, 994 s
    PASS  gatesim      24 of 24 items passed, 1496 s
    PASS  ir           2 of 2 items passed, 1757 s
    PASS  routing      5 of 5 items passed, 1882 s
    PASS  macros       19 of 19 items passed, 1882 s
    PASS  drc          3 of 3 items passed, 2278 s
    PASS  mutants      2 of 2 items passed, 2384 s
    PASS  exceptions   3 of 3 items passed, 3175 s
    PASS  clocks       13 of 13 items passed, 3176 s
    PASS  constrained  19 of 19 items passed, 3176 s
    PASS  sdc          20 of 20 items passed, 3178 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spindletree_mmu_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure of this run equals r36's, apart from the bench's simulation
time.

Sign-off at 850 MHz
-------------------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 68 s
    PASS  size         2 of 2 items passed, 69 s
    PASS  structure    7 of 7 items passed, 79 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 133 s
    PASS  crossings    4 of 4 items passed, 234 s
    PASS  coverage     3 of 3 items passed, 242 s
    PASS  equiv        6 of 6 items passed, 339 s
    PASS  placement    4 of 4 items passed, 571 s
    PASS  lvs          7 of 7 items passed, 682 s
    PASS  rtl          6 of 6 items passed, 799 s
    PASS  parasitics   3 of 3 items passed, 920 s
    PASS  electrical   13 of 13 items passed, 920 s
    PASS  slack        36 of 36 items passed, 924 s
    PASS  corners      11 of 11 items passed, 924 s
    PASS  grid         7 of 7 items passed, 1116 s
    PASS  power        3 of 3 items passed, 1323 s
    PASS  gatesim      24 of 24 items passed, 1480 s
    PASS  routing      5 of 5 items passed, 1913 s
    PASS  macros       19 of 19 items passed, 1999 s
    PASS  ir           2 of 2 items passed, 2152 s
    PASS  drc          3 of 3 items passed, 2357 s
    PASS  mutants      2 of 2 items passed, 2477 s
    PASS  exceptions   3 of 3 items passed, 3356 s
    PASS  clocks       13 of 13 items passed, 3357 s
    PASS  constrained  19 of 19 items passed, 3357 s
    PASS  sdc          20 of 20 items passed, 3359 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spindletree_mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks
----------

::

    scan-shift: 16 chains, 939 to 939 flops, 15024 scan flops, 64 bits each, 0 failing: PASS (1 s)
    reset-unknown: rtl, 20 control outputs over 938 cycles (24 core and 34 register-port cycles in reset), 0 unknown, 0 not low in reset: PASS (1 s)
    reset-unknown: 12_final, 20 control outputs over 938 cycles (24 core and 34 register-port cycles in reset), 0 unknown, 0 not low in reset: PASS (1 s)
    skew: axi_clk 4.1 ps over 107 sinks, clk 54.3 ps over 15042 sinks, 0 unclocked, on 12_final with extracted parasitics, limit 80 ps: PASS (6 s)
    vt-share: 685 SLVT of 64717 standard cells (1.1%; LVT 5192, RVT 58840) on 12_final, limit 32%: PASS (1 s)
    outputs-registered: 536 of 536 outputs from a flop (20 through a reset gate), farthest flop 249.8 um from scan_out[10], on 12_final: PASS (0 s)

The floorplan check on the final DEF passed every item, among them::

    PASS outline: core 172.69 x 224.37 um, 38747 um2 against 38747 planned
    PASS utilization: 47.8% of the core, target 48%
    PASS scan balance: 939 to 939 flops a chain
    PASS spare reach: farthest site 16.69 um from a cluster at (134.81 16.88), 0 of 1808 rows beyond 20.0 um
    PASS spare outputs: 1260 outputs, 0 loaded
    PASS spare clocks: 105 spare flops checked for leaf, 0 astray

Figures against release 1.4
---------------------------

=================================== ======================= ======================= ======================= =======================
Figure                              Specification or goal   Release 1.4 (r25)       Release 2.0, 850 MHz    Release 2.0, 1 GHz
=================================== ======================= ======================= ======================= =======================
Setup, function mode, SS            1.176 ns, 1.000 ns      +50.1 ps                +225.7 ps               +49.7 ps
Output setup, function mode, SS                             +242.2 ps               +296.0 ps               +120.0 ps
Setup, shift mode, SS (output)      100 MHz                 +1,507.1 ps             +1,487.3 ps             +1,487.3 ps
Hold, FF, function and shift        no violation            +1.2, +1.2 ps           +6.1, +6.1 ps           +6.1, +6.1 ps
Port skew, SS, clk                  5% of period, 30 ps     22.7 ps                 20.3 ps                 20.3 ps
Clock skew, sign-off                80 ps                   40.1 ps                 33.9 ps                 33.9 ps
Skew, own check                     80 ps                   53.8 ps                 54.3 ps                 54.3 ps
IR drop VDD, VSS (estimate)         2.4% at virus power     1.72%, 1.42%            1.73%, 1.35%            2.04%, 1.59%
Virus power (estimate)              34.0 mW, 40.0 mW        32.33 mW                32.47 mW                38.19 mW
Leakage at TT                                               0.043 mW                0.027 mW                0.027 mW
Vt mix, RVT, LVT, SLVT              SLVT under 32%          58,618, 4,596, 1,473    58,840, 5,192, 685      same cells
Utilization, floorplan check        at most 48%             47.7%                   47.8%                   47.8%
Placed cells                        at most 66,000 (goal)   64,687                  64,717                  64,717
Scan chains                         16                      938 to 940 flops        939 flops each          939 flops each
Wire length                                                 513,346 um              516,984 um              516,984 um
DRC, LVS, router markers            clean                   clean, 0                clean, 0                clean, 0
Coverage, lines and branches        90%                     99.75%, 99.10%          99.75%, 99.10%          99.75%, 99.10%
Mutants                             85% of 30, 70% of 20    29 of 30, 20 of 20      29 of 30, 20 of 20      29 of 30, 20 of 20
Throughput, latencies               3.4 and 4.0 per ns      3.4014, 4 and 9         3.4014, 4 and 9         4.0, 4 and 9
=================================== ======================= ======================= ======================= =======================

Release 1.4's output setup is read from r25's sign-off report. Port
slack by interface at both grades is in ``doc/integration.rst`` (flat port
timing of the same DEF, run r36).

Worst paths
-----------

From ``make timing-paths`` on r37's database with each grade's sign-off
extraction:

Setup at SS, 1 GHz::

    # excerpt of func_1ghz_SS_setup.rpt: spindletree_mmu func_1ghz SS setup
    # parasitics: sign-off extraction build/signoff/spindletree_mmu_1ghz/parasitics/SS.spef
    
    ## worst setup paths, three a group, one an endpoint
    Startpoint: req0_valid (input port clocked by clk)
    Endpoint: u_port0.lookup_request[71]$_DFFE_PP_
    Path Group: clk
    Path Type: max
      largest stages:
       1.02   27.87   56.69  875.64 v input11643/Y (HB2xp67_ASAP7_75t_R)
       0.64   23.96   48.07 1082.63 ^ hold16081/Y (HB2xp67_ASAP7_75t_R)
       9.87   33.57   47.41  990.41 ^ load_slew13477/Y (BUFx5_ASAP7_75t_L)
      totals:
                     560.00  817.12 v input external delay
                            1112.28   data arrival time
                     -35.00 1185.59   clock uncertainty
                       0.00 1185.59   clock reconvergence pessimism
                     -24.74 1160.86   library setup time
                            1160.86   data required time
                              48.57   slack (MET)
    
    ## worst setup paths, three a group, one an endpoint
    Startpoint: u_miss_path.g_walker[3].u_walker.state[3]$_DFFE_PP_
    Endpoint: u_miss_path.u_memory_port.slot[0][151]$_DFFE_PP_
    Path Group: clk
    Path Type: max
      largest stages:
       6.58   55.33   96.00  353.08 v u_miss_path.g_walker[3].u_walker.state[3]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_L)
       4.86   42.85   55.32  433.37 ^ _082615_/Y (AND4x2_ASAP7_75t_L)
       1.05   22.02   52.45 1036.58 v _099716_/Y (OA211x2_ASAP7_75t_R)
      totals:
                            1116.89   data arrival time
                     -35.00 1188.88   clock uncertainty
                      10.28 1199.16   clock reconvergence pessimism
                     -28.23 1170.92   library setup time
                            1170.92   data required time
                              54.04   slack (MET)

Hold at FF, 1 GHz::

    # excerpt of func_1ghz_FF_hold.rpt: spindletree_mmu func_1ghz FF hold
    # parasitics: sign-off extraction build/signoff/spindletree_mmu_1ghz/parasitics/FF.spef
    
    ## worst hold paths, three a group, one an endpoint
    Startpoint: u_miss_path.u_l2_tlb.sram_write_data[42]$_DFFE_PP_
    Endpoint: u_miss_path.u_l2_tlb.g_way[2].u_sram.u_macro
    Path Group: clk
    Path Type: min
      largest stages:
       2.14   21.98   42.47  174.31 ^ u_miss_path.u_l2_tlb.sram_write_data[42]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
             105.25   35.34  224.06 v u_miss_path.u_l2_tlb.g_way[2].u_sram.u_macro/wd_in[42] (fakeram_256x128)
      35.85   90.89   14.41  188.72 v _072572_/Y (INVx2_ASAP7_75t_SL)
      totals:
                             224.06   data arrival time
                       8.00  173.01   clock uncertainty
                      -5.41  167.60   clock reconvergence pessimism
                      50.00  217.60   library hold time
                             217.60   data required time
                               6.46   slack (MET)

The layout tool reads these paths with the sign-off's extraction at +48.6 ps
and +6.5 ps, against the sign-off's +49.7 ps and +6.1 ps. At 850 MHz the same
request path reads +224.6 ps (sign-off +225.7 ps).

Notes
-----

* Setup at 1 GHz is within 0.4 ps of release 1.4's at 850 MHz. The worst end
  is a request input into the port 0 input register, whose budget of 560 ps
  outside leaves the inside 405 ps at 1 GHz.
* Hold at FF rose from +1.2 to +6.1 ps. The routed margin of 10 ps put more
  hold buffers on the second-level TLB's write data, and sign-off still reads
  that end 4.0 ps below the layout tool (+10.1 ps). Sign-off's worst hold is
  now above the flow's own 5 ps and above the layout tool's worst hold of
  release 1.3 (+5.3 ps), which the margin was set to cover.
* The SLVT share fell from 2.3% to 1.1% and the leakage at TT from 0.043 to
  0.027 mW, because setup repair now tries RVT and LVT first.
* Placed cells rose by 30 and cell area by 33 um2 against release 1.4; the
  setup repair at 1 GHz adds no buffer.
* The IR drop at the 1 GHz virus is 2.04% (VDD) at a clock leaf buffer under
  the macro row, against 1.72% in release 1.4 at 32.3 mW, and no strap was
  added.
