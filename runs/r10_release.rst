r10: release run
================

Run r10 is the release run of release 1.0. Commit ``b9de15a`` (RTL frozen at
``ce3624c``) was cloned into a fresh folder with an empty ``build/`` and
``make signoff`` was run. It builds the flow from synthesis to GDS and every
view, and then runs the whole sign-off with ``--record``. It took 64
minutes at 8 threads and at most 14.8 GB.

Result
------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 72 s
    PASS  design       14 of 14 items passed, 72 s
    PASS  structure    7 of 7 items passed, 80 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 128 s
    PASS  coverage     3 of 3 items passed, 221 s
    PASS  crossings    4 of 4 items passed, 279 s
    PASS  equiv        6 of 6 items passed, 329 s
    PASS  placement    4 of 4 items passed, 744 s
    PASS  grid         7 of 7 items passed, 834 s
    PASS  lvs          7 of 7 items passed, 853 s
    PASS  electrical   13 of 13 items passed, 1097 s
    PASS  parasitics   3 of 3 items passed, 1102 s
    PASS  slack        36 of 36 items passed, 1108 s
    PASS  corners      11 of 11 items passed, 1110 s
    PASS  rtl          6 of 6 items passed, 1396 s
    PASS  gatesim      24 of 24 items passed, 1861 s
    PASS  power        3 of 3 items passed, 1886 s
    PASS  macros       19 of 19 items passed, 1889 s
    PASS  drc          3 of 3 items passed, 2586 s
    PASS  ir           2 of 2 items passed, 2716 s
    PASS  mutants      2 of 2 items passed, 2727 s
            note: survivor 25 (all): bit 3 of a constant inverted in 'memwr_v2', in the logic of u_miss_path.u_miss_queue.tail (Yosys's $memwr_v2, pin DATA, bit 3 of 6)
    PASS  routing      5 of 5 items passed, 2930 s
    PASS  exceptions   3 of 3 items passed, 3471 s
    PASS  constrained  19 of 19 items passed, 3472 s
    PASS  clocks       13 of 13 items passed, 3472 s
    PASS  sdc          20 of 20 items passed, 3474 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spindletree_mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The routed DEF is byte for byte the one of run r09, which was built from the
same RTL and flow scripts. ``runs/signoff.csv`` holds the run's figures.

================================ ==================
Figure                           r10
================================ ==================
Setup, func SS                   +128.1 ps
Hold, FF (both modes)            +13.3 ps
Clock skew (sign-off)            41.4 ps
Port register skew               7.8 ps
IR drop VDD / VSS                1.78% / 1.06%
Virus power                      34.0 mW
Cells, synthesis / placed        59,817 / 71,258
Utilization                      47.6%
Coverage, lines / branches       99.75% / 99.09%
Mutants, all / control           29 of 30, 20 of 20
Throughput                       3.4014 per ns
Latency, micro-TLB / L2 hit      4 / 9 cycles
================================ ==================

The floorplan check reads the placed database of the same flow run
(``7_place.odb``), the other own checks the final one. The own skew check,
over every register and macro clock pin, reads 65.9 ps against r07's 51.1 ps,
within the 80 ps target.

Own checks on the same database
-------------------------------

``make checks check-floorplan`` in the same checkout, after the sign-off::

    scan-shift: 16 chains, 938 to 939 flops, 15022 scan flops, 64 bits each, 0 failing: PASS
    reset-unknown: rtl, 20 control outputs over 938 cycles, 0 unknown, 0 not low in reset: PASS
    reset-unknown: 12_final, 20 control outputs over 938 cycles, 0 unknown, 0 not low in reset: PASS
    skew: axi_clk 4.2 ps over 107 sinks, clk 65.9 ps over 14935 sinks, 0 unclocked, limit 80 ps: PASS
    vt-share: 2562 SLVT of 71258 standard cells (3.6%; LVT 5638, RVT 63058), limit 32%: PASS
    outputs-registered: 536 of 536 outputs from a flop (20 through a reset gate): PASS
    check_floorplan: all passed

Timing paths
------------

``make timing-paths`` reports the paths below from the routed database, one
mode and corner a session, with the sign-off's extraction of that corner. The
layout tool's timer reads the worst setup path 8 ps more pessimistic than the
sign-off (+119.9 against +128.1 ps), and the worst hold path within 1 ps
(+13.8 against +13.3 ps). Full reports are written to ``build/records/paths/``.

Setup, function mode, SS:

=================================== =========================================== ======== =====================================================
Start                               End                                         Slack    What limits it, and what would be tried next
=================================== =========================================== ======== =====================================================
``u_miss_queue.port[1][1]``         ``u_miss_queue.drain_walker[2]``            +119.9   The drain's choice of an answerable entry: the
                                                                                         entry's port selects its head number, a compare
                                                                                         decides whether a fault is its port's oldest,
                                                                                         then a priority select over the 32 entries and
                                                                                         the mux of the chosen walker, 17 cells in all.
                                                                                         Register the answerable vector a cycle earlier.
``u_miss_queue.port[1][1]``         ``u_miss_queue.drain_walker[1]``            +121.7   Same cone, another bit of the walker number
``u_miss_queue.port[1][1]``         ``u_miss_queue.drain_cause[0]``             +122.8   Same cone, the cause of the chosen entry
L2 way 3 SRAM ``rd_out[9]``         ``u_l2_tlb.stage4_ppn[16]``                 +246.7   SRAM read of 240 ps (typical view with the 10%
                                                                                         derate, an estimate), then the 4-way compare and
                                                                                         way mux. Nothing needed
``u_port2.u_micro_tlb.fill_data``   ``u_port2.check_hit[2]``                    +269.1   The fill side of the micro-TLB compare, through a
                                                                                         ``BUFx3`` that drives every entry. Nothing needed
=================================== =========================================== ======== =====================================================

Ports, function mode, SS (budget is the outside delay):

=========================== ====== ========= ======== =============================================================
Interface                   Side   Budget    Slack    Worst path
=========================== ====== ========= ======== =============================================================
West requests               in     560 ps    +161.7   ``req1_valid`` to the input register's load enable
West request ready          out    470 ps    +227.8   ``u_core_reset.second`` to ``req0_ready``
West returns                out    470 ps    +213.2   ``u_core_reset.second`` to ``ret3_valid``
East translations           out    470 ps    +330.9   ``u_core_reset.second`` to ``xlt3_valid``
East translation ready      in     520 ps    +212.2   ``xlt0_ready`` to the pin buffer's select
East memory requests        out    450 ps    +225.6   ``u_core_reset.second`` to ``mem_req_valid``
East memory request ready   in     520 ps    +207.3   ``mem_req_ready`` to the memory port's two-entry slot
East memory responses       in     520 ps    +363.9   ``mem_rsp_data[24]`` to its capture register
East memory response ready  out    450 ps    +277.9   ``u_core_reset.second`` to ``mem_rsp_ready``
North register port         in     1,060 ps  +808.9   ``axi_wvalid`` to the write data register
North register port         out    1,060 ps  +916.3   ``u_axi_reset.second`` to ``axi_awready``
North fault interrupt       out    1,060 ps  +924.4   ``u_axi_reset.second`` to ``irq_fault``
North clock phase enable    in     560 ps    +367.7   ``clk_axi_en`` to the clock gate's enable
=========================== ====== ========= ======== =============================================================

Every output's worst path starts at the last reset synchronizer stage of its
domain, because the synchronized reset gates every valid and ready output.
If these tightened, that stage would be duplicated for each side of the die.
The ready inputs steer a two-entry buffer at the same edge and are the
tightest inputs by design.

Hold at FF, both modes (the three worst are the same in function and shift
mode):

=========================================== ============================================ ======== ===============================================
Start                                       End                                          Slack    What limits it, and what would be tried next
=========================================== ============================================ ======== ===============================================
``u_walk_cache.tag_write_data[42]``         walk-cache tag SRAM ``wd_in[42]``            +13.8    The macro's 50 ps hold time against a short
                                                                                                  flop-to-pin path. It meets the ECO's 10 ps
                                                                                                  margin. More would take a delay cell at the pin
``u_port0.u_micro_tlb.fill_data[37]``       ``u_port0.result_request[12]`` (scan input)  +14.8    A shift path between neighbouring flops, no
                                                                                                  cell between them. A hold buffer if it tightens
``u_port3.u_miss_buffer.slot[77]``          ``u_port3.result_request[25]`` (scan input)  +14.9    As above
=========================================== ============================================ ======== ===============================================

Not checked here
----------------

* TT paths were not reported. The sign-off's TT figures are in
  ``runs/signoff.csv``.
* The excerpts come from the layout tool's timer, not from the sign-off's
  own reports, which hold one path a group.
