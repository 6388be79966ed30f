r20: release run of release 1.1
===============================

Run r20 is the release run of release 1.1. Commit ``e473636`` was cloned
into a fresh folder with an empty ``build/`` and ``make signoff`` was run. It
checks the sign-off's IR sources against the final DEF, builds the flow from
synthesis to GDS and every view, runs the whole sign-off with ``--record``,
and then runs the project's own checks on the same database. The routed DEF
is byte for byte that of runs r18 and r19, which were built from the same
RTL and flow settings, and so are the views and the sign-off's figures of
r19. The run took 61 minutes at 8 threads.

Result
------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 88 s
    PASS  size         2 of 2 items passed, 95 s
    PASS  structure    7 of 7 items passed, 116 s
    PASS  bench        15 of 15 items passed, 158 s
    PASS  coverage     3 of 3 items passed, 187 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 319 s
    PASS  crossings    4 of 4 items passed, 386 s
    PASS  equiv        6 of 6 items passed, 608 s
    PASS  grid         7 of 7 items passed, 889 s
    PASS  lvs          7 of 7 items passed, 1036 s
    PASS  rtl          6 of 6 items passed, 1072 s
    PASS  electrical   13 of 13 items passed, 1134 s
    PASS  parasitics   3 of 3 items passed, 1140 s
    PASS  slack        36 of 36 items passed, 1146 s
    PASS  corners      11 of 11 items passed, 1147 s
    PASS  gatesim      24 of 24 items passed, 1423 s
    PASS  power        3 of 3 items passed, 1576 s
    PASS  routing      5 of 5 items passed, 2361 s
    PASS  macros       19 of 19 items passed, 2551 s
    PASS  ir           2 of 2 items passed, 2573 s
    PASS  drc          3 of 3 items passed, 2867 s
    PASS  mutants      2 of 2 items passed, 3001 s
    PASS  exceptions   3 of 3 items passed, 3206 s
    PASS  clocks       13 of 13 items passed, 3208 s
    PASS  constrained  19 of 19 items passed, 3208 s
    PASS  sdc          20 of 20 items passed, 3210 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spindletree_mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks on the same database, run by ``make signoff`` after the sign-off
command::

    scan-shift: 16 chains, 938 to 939 flops, 15022 scan flops, 64 bits each, 0 failing: PASS
    reset-unknown: rtl, 20 control outputs over 938 cycles (24 core and 34 register-port cycles in reset), 0 unknown, 0 not low in reset: PASS
    reset-unknown: 12_final, 20 control outputs over 938 cycles (24 core and 34 register-port cycles in reset), 0 unknown, 0 not low in reset: PASS
    skew: axi_clk 7.8 ps over 107 sinks, clk 57.8 ps over 14935 sinks, 0 unclocked, on 12_final with extracted parasitics, limit 80 ps: PASS
    vt-share: 1502 SLVT of 63846 standard cells (2.4%; LVT 4375, RVT 57969) on 12_final, limit 32%: PASS
    outputs-registered: 536 of 536 outputs from a flop (20 through a reset gate), farthest flop 213.8 um from axi_rdata[17], on 12_final: PASS
    check_floorplan: all passed

Figures
-------

=================================== ====================== ======================
Figure                              r10 (release 1.0)      r20 (release 1.1)
=================================== ====================== ======================
Die                                 177.714 x 230.310 um   174.852 x 226.530 um
Die area, aspect                    40,929 um2, 1.296      39,609 um2, 1.296
Core area                           40,053 um2             38,747 um2
Utilization (sign-off)              47.6%                  47.4%
Cells at synthesis                  59,817                 59,310
Placed cells (sign-off)             71,258                 63,846
Flops, clock gates                  15,026, 2,086          15,026, 1,583
Inverters behind QN                 10,854                 11,102
Other logic                         31,522                 31,460
Hold buffers                        5,910                  1,417
Repair buffers                      3,932                  1,466
Port buffers, ties                  1,198, 380             1,198, 380
Clock tree cells                    350                    214
Cell area, no taps (sign-off)       11,160 um2             10,479 um2
Setup, function mode SS             +128.1 ps              +66.0 ps
Hold, FF, function and shift        +13.3, +13.3 ps        +3.8, +2.9 ps
Clock skew (sign-off)               41.4 ps                45.1 ps
Skew, own check                     65.9 ps                57.8 ps
Port register skew                  7.8 ps                 17.9 ps
IR drop VDD, VSS                    1.78%, 1.06%           1.70%, 1.42%
Virus power                         34.0 mW                32.1 mW
Clock network power                 6.6 mW                 5.3 mW
Global-route overflow, first pass   13 edges               25 edges
Router markers, DRC                 0, clean               0, clean
SLVT share                          3.6%                   2.4%
Coverage, lines and branches        99.75%, 99.09%         99.75%, 99.09%
Mutants, all and control            29 of 30, 20 of 20     29 of 30, 20 of 20
Throughput, latencies               3.4014 per ns, 4 and 9 3.4014 per ns, 4 and 9
=================================== ====================== ======================

Cell counts by kind are ``make cell-breakdown`` on the final netlist. The
goals of release 1.1 in ``signoff/spindletree_mmu.toml`` passed: 63,846
placed cells against at most 66,000, and 32.1 mW against at most 34.0 mW.
The hold buffers, 1,417, meet the goal of at most 2,950.

Timing paths
------------

``make timing-paths`` on the same layout (in r19's checkout, whose DEF and
sign-off figures r20 repeated), one mode and corner a session with the
sign-off's extraction of that corner, reads the worst setup path at
+65.3 ps (sign-off +66.0) and the worst hold paths at +3.8 ps in function mode
and +2.4 ps in shift mode (sign-off +3.8 and +2.9).

=================================== ========================================= ========
Start                               End                                       Slack
=================================== ========================================= ========
``g_walker[6].u_walker.state[3]``   ``u_memory_port.slot[0][173]``            +65.3
``g_walker[0].u_walker.state[0]``   ``u_memory_port.slot[0][155]``            +65.5
``u_port3.u_micro_tlb.fill_data``   ``u_port3.check_hit[10]``                 +183.5
L2 way 2 SRAM ``rd_out``            ``u_l2_tlb.stage4_ppn[17]``               +263.7
=================================== ========================================= ========

The worst setup paths run from a walker's state through the memory port's
request arbitration into its request slot, about 900 ps of logic at SS. Release 1.0's worst paths, the miss queue's drain select, now have more
slack. Hold at FF is thinnest at a second-level SRAM's write data (function
mode, +3.8 ps through an SDFH and an inverter, against the SRAM's 50 ps hold)
and at the register port's ``axi_wdata`` inputs in shift mode (+2.4 ps), both
on top of the 8 ps of hold uncertainty.

Ports, function mode, SS (``make port-timing``):

=========================== ====== ========= ======== ==================================================
Interface                   Side   Budget    Slack    Worst path
=========================== ====== ========= ======== ==================================================
West requests               in     560 ps    +190.8   ``req3_valid`` to the port's lookup register
West request ready          out    470 ps    +215.0   ``u_port0.req_ready_q`` to ``req0_ready``
West returns                out    470 ps    +197.9   ``u_core_reset.second`` to ``ret2_valid``
East translations           out    470 ps    +242.6   ``u_core_reset.second`` to ``xlt1_valid``
East translation ready      in     520 ps    +101.8   ``xlt2_ready`` to the pin buffer's slot
East memory requests        out    450 ps    +219.7   ``u_core_reset.second`` to ``mem_req_valid``
East memory request ready   in     520 ps    +142.1   ``mem_req_ready`` to the memory port's slot
East memory responses       in     520 ps    +381.1   ``mem_rsp_id[1]`` to its capture register
East memory response ready  out    450 ps    +264.0   ``u_core_reset.second`` to ``mem_rsp_ready``
North register port         in     1,060 ps  +929.4   ``axi_wvalid`` to the write data register
North register port         out    1,060 ps  +833.4   ``u_registers.axi_rdata[30]`` to ``axi_rdata[30]``
North fault interrupt       out    1,060 ps  +864.1   ``u_axi_reset.second`` to ``irq_fault``
North clock phase enable    in     560 ps    +365.3   ``clk_axi_en`` to the clock gate's enable
=========================== ====== ========= ======== ==================================================

The thinnest input hold is +7.3 ps at ``req3_va[14]`` (function mode, FF),
against +15.5 ps in r10.

The floorplan picture
---------------------

Against release 1.0's picture, the macro row, the port bands' order and every
pin side stay. The die is 2.9 um narrower and 3.8 um lower, and the four
channels of the macro row are 16.0 um wide. Placement moved the miss queue
from under the macro row, between port 3 and the walkers, to the east of
ports 1 and 2. The walkers now fill the rows under the walk cache and reach
west under second-level ways 2 and 3, the response buffers and the arbiter sit
between the ports at the middle of the die, and port 3 spreads under the
second-level ways 0 to 2.

IR drop
-------

The maps ``doc/ir_map_vdd.png`` and ``doc/ir_map_vss.png`` are ``make ir-map``
on this run's voltage files. Both worst points lie at the north edge near
x = 142.7 um, in the channel between the two walk-cache stacks, at the
macro clock leaf ``clkbuf_macro_6``: 11.9 mV (1.70%) down on VDD at
(142.7, 224.9) um and 9.9 mV (1.42%) up on VSS at (142.7, 225.2) um, at
32.1 mW of virus power.
``make ir-split`` puts 1.37% of the VDD drop in the grid above the via stack
and 1.03% of the VSS drop in the rails beyond it, the latter above its planned
0.8% share.

Not run or not read
-------------------

* The hand-off views are read in ``runs/r20_views.rst``.
* No formal tool was run on mutant survivor 25, as in release 1.0.
