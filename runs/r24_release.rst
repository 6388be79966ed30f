r24: release run of release 1.3
===============================

Run r24 is the release run of release 1.3. Commit ``7e9d4d0`` was cloned into
a fresh folder with an empty ``build/``, and ``make signoff`` ran there at the
pinned thread counts. It built the base from synthesis to GDS and its views,
checked the IR sources against the final DEF, compared the final DEF with the
committed checksum, showed that a changed DEF is refused, signed the base off
with ``--record``, and ran the own checks and the floorplan check on the final
database while the sign-off ran. It took 3,062 s and exited 0.

Base checksum
-------------

The final DEF is run r23's byte for byte, the base whose checksum the release
commits::

    check-bump-sources: 17 VDD and 18 VSS points match build/flow/results/12_final.def: PASS
    check-base: build/flow/results/12_final.def equals the released base b1a0402f97997cae3a67c69b4627d207bfd9f3b8233e70bc7e613eceb6569508: PASS
    check-base: build/cases/changed_final.def 3c72a9cb...251d42a differs from the released base b1a0402f...6569508: FAIL
    check-base-case: a DEF with one coordinate changed is refused: PASS

Sign-off
--------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 53 s
    PASS  design       14 of 14 items passed, 53 s
    PASS  structure    7 of 7 items passed, 61 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 89 s
    PASS  coverage     3 of 3 items passed, 197 s
    PASS  crossings    4 of 4 items passed, 206 s
    PASS  equiv        6 of 6 items passed, 383 s
    PASS  placement    4 of 4 items passed, 596 s
    PASS  lvs          7 of 7 items passed, 684 s
    PASS  grid         7 of 7 items passed, 766 s
    PASS  parasitics   3 of 3 items passed, 860 s
    PASS  electrical   13 of 13 items passed, 861 s
    PASS  rtl          6 of 6 items passed, 861 s
    PASS  slack        36 of 36 items passed, 866 s
    PASS  corners      11 of 11 items passed, 866 s
    PASS  power        3 of 3 items passed, 998 s
    PASS  gatesim      24 of 24 items passed, 1510 s
    PASS  macros       19 of 19 items passed, 1645 s
    PASS  ir           2 of 2 items passed, 1702 s
    PASS  routing      5 of 5 items passed, 1751 s
    PASS  drc          3 of 3 items passed, 2270 s
    PASS  mutants      2 of 2 items passed, 2362 s
    PASS  exceptions   3 of 3 items passed, 2780 s
    PASS  clocks       13 of 13 items passed, 2780 s
    PASS  constrained  19 of 19 items passed, 2781 s
    PASS  sdc          20 of 20 items passed, 2782 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spindletree_mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

This is the first whole sign-off of the base with spare
cells, so it also stands for the routed trial that run r23 lost: ``equiv``,
``rtl``, ``structure``, ``constrained``, ``crossings``, ``gatesim``,
``clocks`` and ``lvs`` all passed on the routed database. From the run's
``report.json``::

    slack setup/func/SS: 0.050323 ns, u_registers.count_cycles[0]$_DFF_P_/QN to u_registers.count_cycles[31]$_DFF_P_/D
    slack hold/func/SS: 0.010895 ns, u_miss_path.u_memory_port.lane[5][1]$_DFFE_PP_/QN to u_miss_path.u_miss_queue.level[16][2]$_DFFE_PP_/SI
    slack hold/func/FF: 0.001217 ns, u_miss_path.u_l2_tlb.sram_write_data[48]$_DFFE_PP_/QN to u_miss_path.u_l2_tlb.g_way[1].u_sram.u_macro/wd_in[48]
    slack setup/shift/SS: 4.1837 ns; output_setup/shift/SS: 1.5071 ns, rst_n to mem_rsp_ready
    clocks slew/func/TT: 37.54 ps (at most 60); port_skew/func/SS/clk: 0.022667 ns (at most 0.0588)
    ir drop/VDD: 1.7233 % (at most 2.4), 12.1 mV at clkbuf_macro_6 (142.668, 224.91)
    ir drop/VSS: 1.4189 % (at most 2.4), 9.93 mV at clkbuf_macro_6 (142.668, 225.18)
    power total: 32.33 mW on the run test=virus, mode func, corner TT
    goals placed_cells: pass, 64687 (at most 66000)
    goals power_mw: pass, 32.334 (at most 34)

Own checks
----------

Run by ``make signoff`` on the final database beside the sign-off::

    scan-shift: 16 chains, 938 to 939 flops, 15023 scan flops, 64 bits each, 0 failing: PASS
    reset-unknown: rtl, 20 control outputs over 938 cycles (24 core and 34 register-port cycles in reset), 0 unknown, 0 not low in reset: PASS
    reset-unknown: 12_final, 20 control outputs over 938 cycles (24 core and 34 register-port cycles in reset), 0 unknown, 0 not low in reset: PASS
    skew: axi_clk 3.4 ps over 107 sinks, clk 53.8 ps over 15041 sinks, 0 unclocked, on 12_final with extracted parasitics, limit 80 ps: PASS
    vt-share: 1473 SLVT of 64687 standard cells (2.3%; LVT 4596, RVT 58618) on 12_final, limit 32%: PASS
    outputs-registered: 536 of 536 outputs from a flop (20 through a reset gate), farthest flop 247.4 um from scan_out[10], on 12_final: PASS

The floorplan check on the final database, with the spare flops judged on
their leaves (``SPARE_CLOCK=leaf``), passed every item. Its spare and scan
lines::

    PASS utilization: 47.7% of the core, target 48%
    PASS scan balance: 938 to 939 flops a chain
    PASS scan coverage: 15023 of 15023 scan flops in chains
    PASS spare reach: farthest site 16.69 um from a cluster at (134.81 16.88), 0 of 1808 rows beyond 20.0 um
    PASS spare mix: 105 clusters, 1470 cells, widest 2.43 um
    PASS spare inputs: 2520 inputs, 0 off their cluster's ties
    PASS spare outputs: 1260 outputs, 0 loaded
    PASS spare chains: 105 spare flops, 0 in a chain, 0 pins on a chain net
    PASS spare clocks: 105 spare flops checked for leaf, 0 astray
    check_floorplan: all passed

The clock skew of the own check counts the 105 spare flops among the 15,041
sinks of ``clk``.

Figures against release 1.2
---------------------------

Release 1.2 is the ECO database of run r21. Its hold and repair buffers and
its global-route overflow are those of release 1.1's base, since the ECO added
none.

=================================== ====================== ========================= =========================
Figure                              Specification or goal  Release 1.2 (r21 ECO)     Release 1.3 (r24)
=================================== ====================== ========================= =========================
Placed cells                        at most 66,000 (goal)  63,865                    64,687
Spare cells among them                                     0                         1,470 in 105 clusters
Cell area, no taps                                         10,482 um2                10,606 um2
Utilization                         48%                    47.4%                     47.7%
Setup, function mode, SS            850 MHz                +65.9 ps                  +50.3 ps
Setup, shift mode, SS               100 MHz                +1,544.8 ps               +1,507.1 ps
Hold, function mode, FF             no violation           +3.8 ps                   +1.2 ps
Hold, shift mode, FF                no violation           +3.8 ps                   +1.2 ps
Clock skew, sign-off                80 ps                  45.4 ps                   40.1 ps
Skew, own check                     80 ps                  57.9 ps                   53.8 ps
IR drop VDD, VSS (estimate)         2.4% at virus power    1.70%, 1.42%              1.72%, 1.42%
Virus power (estimate)              at most 34.0 mW (goal) 32.08 mW                  32.33 mW
Clock network power                                        5.3 mW (release 1.1, r20) 5.41 mW
Hold buffers, all                                          1,417                     881
Hold buffers on scan inputs                                332                       42 at 41 scan inputs
Repair buffers                                             1,466                     1,309
Scan chains                         16, balanced           938 to 939 flops          938 to 939 flops
Global-route overflow, first pass                          25 edges                  6 edges
DRC, LVS, router markers            clean                  clean, clean, 0           clean, clean, 0
Coverage, lines and branches        90%                    99.75%, 99.10%            99.75%, 99.10%
Mutants, all and control            85% of 30, 70% of 20   29 of 30, 20 of 20        29 of 30, 20 of 20
Throughput, latencies               3.4 per ns, 5 and 9    3.4014, 4 and 9           3.4014, 4 and 9
=================================== ====================== ========================= =========================

The cell counts by kind are in the plan's section "Cells" (``make
cell-breakdown`` on r24's netlists).

Figures that got worse
----------------------

* Setup in function mode, +65.9 to +50.3 ps. The worst path is now the
  32-bit cycle counter of the register unit (``count_cycles[0]`` to
  ``count_cycles[31]``, 1,322.6 ps of arrival). Release 1.2's worst path ran
  from a walker's state to the memory port (+65.3 ps in its path excerpts).
  The base was synthesized anew from the revision 1.2 RTL, with 273 fewer
  cells and 22 fewer clock gates than release 1.1's, and placed anew, and
  synthesis now estimates the clock met with 7 ps to spare. The repair after
  the tree aims at 20 ps of setup margin, so a path above that keeps what
  synthesis and placement give it. The scan order is not the cause: run r22n,
  the same base stitched by position, read +49.6 ps in the layout tool's own
  timing against +41.3 ps for the ordered base (run r23), which sign-off reads
  as +50.3 ps.
* Hold at FF, +3.8 to +1.2 ps. The worst end is the write data of a
  second-level TLB macro, whose pins need 50 ps of hold in the typical-only
  macro view. The layout tool read this path at +5.3 ps, which the flow's
  5 ps margin of the routed ECO accepts. Sign-off reads it 4.2 ps lower: the
  inverter and the wire to the macro pin 2.4 ps faster and the macro's clock
  1.8 ps later. The flow's margins allow for 1.9 to 3.0 ps between the two
  timers, as measured on release 1.0. Hold in release 1.2 bound at
  ``axi_wdata``, which reads +3.5 ps in r24's flat port timing (shift mode,
  FF, the layout tool's extraction).
* Setup in shift mode, +1,544.8 to +1,507.1 ps. The worst end is the output
  ``mem_rsp_ready`` from ``rst_n`` through the reset gates, which are placed
  anew (``runs/r24_views.rst``).
* Placed cells, +822, and cell area, +124 um2. The spares add 1,470 cells and
  125.5 um2. Without them the base has 648 cells fewer than release 1.2,
  mostly hold buffers (536 fewer) and repair buffers (157 fewer).
* Virus power, +0.25 mW, and IR drop on VDD, +0.02 points. The clock network
  takes 5.41 mW against 5.3 mW in release 1.1, and its 15,041 ``clk`` sinks
  include the 105 spare flops. The rest moves with the new synthesis and
  placement. The worst VDD and VSS points are still at the macro clock leaf
  ``clkbuf_macro_6``.
* The registered-outputs check's farthest flop is 247.4 um from
  ``scan_out[10]`` (213.8 um from ``axi_rdata[17]`` in release 1.2). The
  chains keep their ports but end at other flops after the new order, and
  chain 10 ends at ``u_l2_tlb.sram_write_data[109]`` near the north edge.
  ``scan_out`` is timed at 100 MHz and its worst late arrival fell by 21.0 ps
  at SS (``runs/r24_views.rst``).

Scan order and hold buffers
---------------------------

``make scan-hold`` on r24's final database::

    scan-hold: 41 scan inputs behind hold buffers on 12_final, 16 behind a scan_in port and 25 behind a flop, 21 of these clocked later than their launch flop at FF

The 16 behind the ``scan_in`` ports need their buffers because a port's hold
budget counts from the mean clock arrival, and ``scan_in[3]``'s first flop
has two. Of the 25 behind a flop, 21 sit on a step to a later leaf (up to
11.9 ps later at FF, ``u_walk_cache.tag_write_data[46]``) and four on a step
to an earlier leaf of up to 3.5 ps, where the short wire alone does not cover
the flop's hold. The list, from ``build/flow/reports/12_final.scan_hold.txt``
without the cell-type suffixes of the flop names, gives the capture clock's
arrival less the launch clock's at FF in ps as the step, and a port's input
buffer as the launch::

    capture flop                                         launch                                                 step  buffers
    u_miss_path.g_port[3].u_response_buffer.slot[0][60]  u_miss_path.g_port[1].u_response_buffer.slot[0][60]    -0.8  1
    u_miss_path.g_port[3].u_response_buffer.valid[0]     u_port3.u_response_buffer.slot[94]                      4.8  1
    u_miss_path.g_walker[0].u_walker.table_ppn[17]       u_miss_path.g_port[1].u_response_buffer.slot[1][60]     6.7  1
    u_miss_path.g_walker[4].u_walker.entry[38]           u_miss_path.g_walker[5].u_walker.swap[38]               7.9  1
    u_miss_path.g_walker[5].u_walker.entry[42]           u_miss_path.g_walker[5].u_walker.swap[37]               2.7  1
    u_miss_path.g_walker[6].u_walker.swap[44]            input14826 ({scan_in[14]})                                -  1
    u_miss_path.u_invalidate.sweep_vpn[10]               u_miss_path.u_l2_tlb.sweep_vpn_held[10]                 7.2  1
    u_miss_path.u_l2_tlb.stage4[85]                      u_miss_path.u_miss_queue.replay_valid                  -3.5  1
    u_miss_path.u_l2_tlb.stage4_dirty                    u_miss_path.u_l2_tlb.sram_write_data[31]                9.4  1
    u_miss_path.u_l2_tlb.stage4_ppn[11]                  u_port3.u_micro_tlb.fill_data[13]                       4.0  1
    u_miss_path.u_memory_port.slot[1][109]               input14827 ({scan_in[15]})                                -  1
    u_miss_path.u_miss_queue.answer_epoch[6]             u_miss_path.u_miss_queue.replay_index[4]                0.9  1
    u_miss_path.u_miss_queue.fill_entry[49]              u_port3.u_micro_tlb.entry[5][33]                       10.3  1
    u_miss_path.u_walk_cache.sweep_active                u_miss_path.u_walk_cache.hit_ppn[18]                    7.3  1
    u_miss_path.u_walk_cache.tag_write_data[46]          u_miss_path.u_walk_cache.hit_ppn[29]                   11.9  1
    u_port0.check_request[32]                            input14832 ({scan_in[5]})                                 -  1
    u_port0.lookup_request[30]                           input14828 ({scan_in[1]})                                 -  1
    u_port0.lookup_request[34]                           input14829 ({scan_in[2]})                                 -  1
    u_port0.lookup_request[39]                           input14821 ({scan_in[0]})                                 -  1
    u_port0.lookup_request[47]                           input14831 ({scan_in[4]})                                 -  1
    u_port0.lookup_request[51]                           input14830 ({scan_in[3]})                                 -  2
    u_port0.ret_epoch                                    u_port0.u_output_queue.slot[62]                         2.5  1
    u_port0.u_micro_tlb.entry[3][20]                     input14835 ({scan_in[8]})                                 -  1
    u_port0.u_micro_tlb.entry[3][9]                      input14833 ({scan_in[6]})                                 -  1
    u_port0.u_micro_tlb.entry[8][21]                     input14834 ({scan_in[7]})                                 -  1
    u_port0.u_output_queue.slot[21]                      u_port0.u_output_queue.slot[40]                         2.6  1
    u_port0.u_output_queue.slot[270]                     input14822 ({scan_in[10]})                                -  1
    u_port0.u_output_queue.slot[33]                      u_port0.u_output_queue.slot[104]                        3.6  1
    u_port0.u_output_queue.slot[96]                      input14836 ({scan_in[9]})                                 -  1
    u_port0.u_pin_buffer.slot[112]                       input14824 ({scan_in[12]})                                -  1
    u_port0.u_pin_buffer.slot[74]                        input14823 ({scan_in[11]})                                -  1
    u_port1.u_micro_tlb.entry[2][18]                     u_port1.u_micro_tlb.entry[5][18]                        3.1  1
    u_port1.u_micro_tlb.entry[4][30]                     u_port1.u_micro_tlb.entry[1][28]                        1.4  1
    u_port1.u_micro_tlb.entry[4][9]                      u_port1.u_micro_tlb.entry[11][4]                        2.3  1
    u_port1.u_miss_buffer.slot[46]                       u_port1.u_miss_buffer.slot[114]                         0.1  1
    u_port1.u_output_queue.slot[132]                     u_port1.u_output_queue.occupied[0]                     -3.3  1
    u_port1.u_pin_buffer.slot[85]                        input14825 ({scan_in[13]})                                -  1
    u_port2.u_micro_tlb.entry[10][11]                    u_port2.u_micro_tlb.entry[11][11]                      -0.1  1
    u_port2.u_micro_tlb.entry[10][15]                    u_port2.u_micro_tlb.entry[11][15]                       0.1  1
    u_port3.req_ready_q                                  u_port3.u_output_queue.slot[127]                        3.6  1
    u_port3.u_output_queue.slot[205]                     u_port3.u_output_queue.slot[214]                        1.4  1

Not run
-------

* The flow stages were not timed one by one. The whole ``make signoff``
  took 3,062 s at eight threads for the flow and the sign-off.
* CI is recorded in the release notes, not here.
