r24: release 1.3's hand-off views as an integrator reads them
=============================================================

Figures from run r24 (release 1.3) and from the rebuild of release 1.2.

Release 1.3 is a new all-layer base on the revision 1.2 RTL. It keeps
release 1.2's function, pins and outline, adds 105 spare-cell clusters (1,470
cells named ``spare_*``) and orders the scan chains by clock leaf after the
clock tree. Run r24 is the release run, a fresh clone of commit ``7e9d4d0``
whose final DEF is the released base (``b1a0402f``, checked by
``make check-base``). Its abstract and its six timing models (function and
shift mode at SS, TT and FF) were read as the cluster integrator will read
them and compared with release 1.2's. Run r22 read an earlier build of the
same base with the first scan order in the same way, and its figures are
superseded by these.

What was run
------------

``R12`` is a clone of commit ``07bd9bc`` in which release 1.2 was rebuilt.
Its frozen base DEF is release 1.2's byte for byte (SHA-256
``54001cab9e60d7a5ab8543b73ab2b44b8b794ff46c2e321e4afa9951596d3647``), and its
ECO folder holds release 1.2's database and views. The two clones have the
same constraint files. These commands ran in r24's clone after r24 had
written its views and while its sign-off was still running::

    make timing-paths port-timing read-views RECORDS=build/views_r24/base \
        RECORD_SIGNOFF=build/signoff/spindletree_mmu
    make read-views FLOW=$R12/build/eco1/flow RECORDS=build/views_r24/r12
    make compare-views RECORDS=build/views_r24/base \
        BASE_VIEWS=$R12/build/eco1/flow/views
    make test-read-views test-compare-views RECORDS=build/views_r24/base

For these targets ``make -n`` lists only the reading sessions of the layout
tool (``timing_paths.tcl``, ``port_timing.tcl``) and the two Python readers,
so no flow stage ran. r24's view stamp holds the checksum of
its final database. The sign-off's extraction was complete when the path
excerpts read it (SS, TT and FF are one extraction written three times). The
excerpts give a worst setup slack of +49.6 ps in function mode at SS
(``u_registers.count_cycles[0]`` to ``count_cycles[31]``) and a worst hold
slack of +1.1 ps at FF in both modes, at the write data of a second-level TLB
macro. That hold figure is an estimate, because the macro views are typical
only. The flat port timing and the models come from the flow's own SPEF.

The reading of r24 passed, and so did the reading of release 1.2, whose
model figures and residuals are those of run e03. The comparison stopped
with exit status 1 on the SDC files alone, and both tests passed::

    compare_views: 40 differences at the interface
    test-read-views: truncated view refused, exit 1: PASS
    test-compare-views: lost arc refused, exit 1: PASS

The causes below were traced with ``report_checks`` in reading sessions set
up as ``make port-timing`` sets them up (one corner loaded, SS, flow SPEF,
function and shift mode) on both final databases. The size and place of each
cell on the traced paths were followed through the stage DEFs of both
builds.

Abstract
--------

The LEF is byte for byte release 1.2's (SHA-256
``f0eb9088f5f14b29b08c15bd80fea5155b67092da12f174bc7a59669f066095b``). It is
174.852 x 226.530 um, the size of the routed DEF, and its 1,204 signal pins
stand at the layer and place that the routed DEF gives them. The power pins
are the M9 straps, 17 of VDD and 18 of VSS, 2 um wide at a 10 um pitch. The
obstructions are one rectangle over the whole outline on each of 15 layers
(M1 to M9 and the six threshold layers), so the spare cells do not show in
the abstract. No pin differs from release 1.2.

====== ========= ========== =====
Side   Inputs    Outputs    Layer
====== ========= ========== =====
West   316       68         M4
East   265       410        M4
North  66        42         M5
South  21        16         M5
====== ========= ========== =====

Constraints
-----------

The two SDC files have the same commands with the same values. They differ
only in the register whose clock pin the port delays refer to (2,398 of 2,957
commands in function mode and 2,398 of 2,953 in shift mode). The constraints
place that reference at the registers' mean clock arrival, so a new placement
picks another register. With the reference pin replaced by a placeholder,
both pairs of files are equal line for line. The comparison reports this as
40 differences, the first ten commands of each side in each file. Clock
arrival at the reference pins, SS, flow SPEF, early and late in ps:

======== ======= ======= ============================================================= ============
SDC      Clock   Release Reference pin                                                 Arrival
======== ======= ======= ============================================================= ============
func     clk     1.2     ``u_port3.result_ppn[0]$_DFFE_PP_/CLK``                       206.1, 246.8
func     clk     1.3     ``spare_band2_0_1_SDFHx1_0/CLK``                              211.5, 249.4
func     axi_clk 1.2     ``u_axi_reset.first$_DFF_P_/CLK``                             208.8, 241.3
func     axi_clk 1.3     ``u_registers.ar_held$_DFF_P_/CLK``                           210.3, 246.9
shift    clk     1.2     ``u_port3.ret_cause[0]$_DFFE_PP_/CLK``                        203.0, 244.1
shift    clk     1.3     ``u_miss_path.u_miss_queue.replay_request[10]$_DFFE_PP_/CLK`` 205.7, 245.3
======== ======= ======= ============================================================= ============

The port delays of the written SDC therefore move by 1.2 to 5.6 ps against
release 1.2's. This is an allowed difference. Note that in function mode all
2,184 port delays on ``clk`` refer to a spare flop. It sits on the ungated
leaf ``clkbuf_leaf_130_clk``.

Timing models
-------------

Every model has the same 1,204 pins and the same arcs as release 1.2's, and
6,940 tables (function mode) or 7,096 (shift mode) were compared in each. The
models' cell area grows from 17,984.854 to 18,109.660 um\ :sup:`2`.

Each model was read at the flat block's port and clock slews and set beside
the flat block's worst pin of each interface, as in run e03. The part that
the models leave to the integrator holds the clock port's driver, the clock
uncertainty (35 ps setup, 8 ps hold) and the 5% derate of the clock-to-output
arcs. The driver is slower in r24 (21.5 ps early and 24.5 ps late at SS, 12.3
and 13.9 ps at TT, 7.6 and 8.5 ps at FF, against 18.4 and 21.2 ps at SS
before), because the clock root buffer moved from (85.1, 82.1) to
(90.0, 94.5) um and the ``clk`` wire grew from 9.9 to 12.4 fF. Less that
part, the worst pin of every interface agrees with the flat block within
1.2 ps in all six models, and every pin within 2.1 ps (``xlt3_pa[41]``,
early, SS).

The worst-pin figures of release 1.2 and 1.3 (r24), and r24's residual
against the flat block, in ps. Setup and hold are the requirements at the
pin, late and early the clock-to-output arcs. A positive move is a later
arrival or a larger requirement. Function mode:

========================== ===== ====== ====== ====== ==== ====== ====== ====== ==== ====== ====== ====== ====
Corner                                       SS                        TT                        FF
-------------------------- ----- ------------------------- ------------------------- -------------------------
Interface                  Check 1.2    1.3    Move   Res. 1.2    1.3    Move   Res. 1.2    1.3    Move   Res.
========================== ===== ====== ====== ====== ==== ====== ====== ====== ==== ====== ====== ====== ====
North register port        setup 104.5  124.2  +19.7  -0.7 55.3   68.5   +13.2  -0.7 30.7   40.2   +9.5   -0.9
North clock phase enable   setup -21.1  46.0   +67.1  -0.5 -13.0  16.2   +29.2  -0.5 -11.8  3.3    +15.1  -0.8
East memory request ready  setup 256.9  209.9  -47.0  -0.5 169.7  126.3  -43.4  -0.5 125.7  84.7   -41.0  -0.8
East memory responses      setup 14.1   32.5   +18.4  -0.5 -13.3  -1.4   +11.9  -0.5 -26.4  -17.3  +9.1   -0.9
West requests              setup 166.2  169.9  +3.7   -0.5 96.8   102.3  +5.5   -0.5 64.6   72.2   +7.6   -0.9
East translation ready     setup 296.2  211.0  -85.2  -0.5 199.1  137.0  -62.1  -0.5 148.6  108.6  -40.0  -0.8
South test                 setup -14.5  19.8   +34.3  -0.5 -27.3  -9.6   +17.7  -0.6 -34.4  -22.1  +12.3  -0.8
North register port        hold  144.1  144.2  +0.1   +0.7 117.2  114.8  -2.4   +0.6 103.4  101.3  -2.1   +0.9
North clock phase enable   hold  70.8   44.7   -26.1  +0.6 52.9   43.7   -9.2   +0.6 42.6   42.4   -0.2   +0.9
East memory request ready  hold  136.2  126.4  -9.8   +0.6 109.3  101.7  -7.6   +0.5 94.6   89.9   -4.7   +0.8
East memory responses      hold  138.6  121.8  -16.8  +0.7 110.3  102.0  -8.3   +0.6 98.2   92.3   -5.9   +0.9
West requests              hold  153.4  134.9  -18.5  +0.5 116.8  107.2  -9.6   +0.6 99.4   94.2   -5.2   +0.9
East translation ready     hold  124.3  145.9  +21.6  +0.6 98.3   110.6  +12.3  +0.5 84.6   91.7   +7.1   +0.8
South test                 hold  145.6  131.8  -13.8  +0.6 112.1  106.0  -6.1   +0.6 97.4   93.3   -4.1   +0.9
North register port        late  617.4  640.2  +22.8  +0.5 430.3  445.7  +15.4  +0.5 325.8  335.8  +10.0  +0.8
North fault interrupt      late  587.3  518.3  -69.0  +0.5 412.1  366.0  -46.1  +0.6 312.9  280.0  -32.9  +0.8
East memory requests       late  638.5  530.6  -107.9 +0.7 456.3  365.3  -91.0  +0.6 353.8  276.8  -77.0  +1.0
East memory response ready late  594.5  638.5  +44.0  +0.7 425.7  456.8  +31.1  +0.7 332.1  358.2  +26.1  +0.8
West request ready         late  628.8  557.2  -71.6  +0.6 445.9  397.0  -48.9  +0.2 342.7  310.3  -32.4  +0.6
West returns               late  645.3  579.4  -65.9  +0.2 466.3  421.9  -44.4  +0.3 365.6  333.1  -32.5  +0.6
East translations          late  595.8  588.9  -6.9   +0.2 426.1  428.6  +2.5   +0.4 333.0  337.6  +4.6   +0.6
South test                 late  460.9  439.9  -21.0  +0.5 325.1  326.7  +1.6   +0.5 253.1  266.1  +13.0  +0.8
North register port        early 377.0  367.8  -9.2   +1.1 272.6  263.8  -8.8   +0.8 212.8  204.4  -8.4   +1.1
North fault interrupt      early 430.0  410.8  -19.2  +1.2 304.2  291.7  -12.5  +0.9 233.7  224.1  -9.6   +1.1
East memory requests       early 347.4  335.3  -12.1  +1.1 249.9  242.0  -7.9   +0.9 194.8  189.9  -4.9   +1.1
East memory response ready early 411.1  392.9  -18.2  +0.8 289.9  280.2  -9.7   +0.7 221.0  217.2  -3.8   +1.0
West request ready         early 462.9  438.3  -24.6  +0.8 334.3  311.7  -22.6  +0.7 253.2  238.9  -14.3  +0.9
West returns               early 387.2  386.9  -0.3   +0.8 275.8  281.6  +5.8   +0.7 211.9  217.5  +5.6   +0.9
East translations          early 378.5  369.0  -9.5   +0.8 270.6  263.4  -7.2   +0.7 208.4  201.6  -6.8   +0.9
South test                 early 338.5  346.8  +8.3   +0.9 241.0  251.2  +10.2  +0.7 185.6  193.8  +8.2   +0.9
========================== ===== ====== ====== ====== ==== ====== ====== ====== ==== ====== ====== ====== ====

In shift mode the reset synchronizers are bypassed, so the latest paths to the
gated outputs start at data flops. The rows that differ from function mode in
either release:

========================== ===== ====== ====== ====== ==== ====== ====== ====== ==== ====== ====== ====== ====
Corner                                       SS                        TT                        FF
-------------------------- ----- ------------------------- ------------------------- -------------------------
Interface                  Check 1.2    1.3    Move   Res. 1.2    1.3    Move   Res. 1.2    1.3    Move   Res.
========================== ===== ====== ====== ====== ==== ====== ====== ====== ==== ====== ====== ====== ====
East translation ready     hold  124.3  145.9  +21.6  +0.6 99.5   110.6  +11.1  +0.5 87.4   91.7   +4.3   +0.8
North register port        late  617.4  483.5  -133.9 +0.6 430.3  332.6  -97.7  +0.6 325.8  249.7  -76.1  +0.8
North fault interrupt      late  461.8  442.9  -18.9  +0.8 327.3  309.9  -17.4  +0.7 251.4  237.2  -14.2  +0.9
East memory requests       late  511.1  530.6  +19.5  +0.7 354.9  365.3  +10.4  +0.6 267.5  276.8  +9.3   +1.0
East memory response ready late  436.6  423.9  -12.7  +0.5 308.8  300.0  -8.8   +0.4 235.9  231.2  -4.7   +0.8
West request ready         late  628.8  511.9  -116.9 +0.2 445.9  358.1  -87.8  +0.3 342.7  272.0  -70.7  +0.8
West returns               late  511.2  517.7  +6.5   +0.3 350.7  353.6  +2.9   +0.3 262.7  262.9  +0.2   +0.7
East translations          late  523.2  541.8  +18.6  +0.2 364.8  375.0  +10.2  +0.3 275.6  281.0  +5.4   +0.6
West request ready         early 487.5  438.3  -49.2  +0.8 339.9  311.7  -28.2  +0.7 253.2  238.9  -14.3  +0.9
========================== ===== ====== ====== ====== ==== ====== ====== ====== ==== ====== ====== ====== ====

The request pins of ports 0 and 1 no longer carry the pessimistic figures
that run r20 traced to the AO21 of their enable multiplexer. The reading of
release 1.2 still lists them, as run e03 did, in every function and shift
model:

====== ===== ================= =========== ====================
Corner Check Pin               Release 1.2 r24, worst request pin
====== ===== ================= =========== ====================
SS     setup ``req1_va[19]``   -11.6       -0.93
SS     hold  ``req1_asid[0]``  -9.3        +0.70
TT     setup ``req1_va[19]``   -9.6        -0.77
TT     hold  ``req1_tag[8]``   -3.3        +0.59
FF     setup ``req1_va[19]``   -7.0        -0.95
====== ===== ================= =========== ====================

r24 has no pin beyond 3 ps in any model, and its largest residual among the
316 request pins is 0.95 ps (``req0_va[14]``). In release 1.2 the request
registers of ports 0 and 1 sat behind a clock gate (``clockgate$_690`` for
``u_port1.lookup_request[49]``), a choice of the frozen base that the ECO
kept. Synthesis of the revision 1.2 RTL ties their clock pins to ``clk``, as
for ports 2 and 3, and at ``req1_va[19]`` the pin now reaches its register
through one AO32x1 without the AO21.

What changed between release 1.2 and 1.3
----------------------------------------

Release 1.2 was an ECO that moved no cell, and its views moved by 15.5 ps at
most (run e03). Release 1.3 is synthesized, placed, clocked and repaired
anew, so its figures move by up to 108 ps at the worst pin of an interface in
function mode (134 ps in shift mode) and by up to 198 ps at one table point
(``req0_valid``, setup, SS). Synthesis of the revision 1.2 RTL gives 1,561
clock gates, 22 fewer than release 1.2. Every port still meets its
constraints in all six views, the closest being a hold slack of 3.5 ps at
``axi_wdata[7]`` in shift mode at FF (3.2 ps at ``axi_wdata[9]`` in release
1.2). No traced path passes a spare cell.

Every worst-pin move of 15 ps or more at SS was traced on the flat block,
whose worst pin moves with the model. The origin column names the step that
the trace points to. Hold repair means the hold buffers and delay cells that
the repair after the clock tree and after routing inserts, and repair sizing
means cell sizes that those repairs chose. Function mode at SS unless named,
arrivals and path delays in ps:

================================= ====== ===================== ==========================================================
Interface, check                  Move   Origin                Cause
================================= ====== ===================== ==========================================================
North clock phase enable, setup   +67.1  clock tree            The clock tree stage sized the register-port clock gate
                                                               to ICGx5p33DC_ASAP7_75t_L (ICGx3_ASAP7_75t_SL before)
                                                               and placed it at (68.3, 159.8), where release 1.2 has it
                                                               at (76.0, 106.4). Its enable setup is 98.9 ps instead of
                                                               40.8 ps, and the pin's input buffer, sized in the same
                                                               stage, is a BUFx2 (61.8 ps) instead of a BUFx12f
                                                               (31.2 ps).
North clock phase enable, hold    -26.1  clock tree            The same gate has a hold time of -41.2 ps (-16.1 ps
                                                               before). Its clock comes 19.7 ps later, which takes back
                                                               part of the move.
East translation ready, setup     -85.2  synthesis, placement, From ``xlt2_ready`` to its pin-buffer flop the path takes
                                         repair sizing         369.2 ps instead of 454.1 ps. Synthesis builds the ready
                                                               logic as AND2, AOI21, OR2 and an INVx2 with 78 loads
                                                               (AND2, AO21, INVx1, OR2 and an OA21 with 71 loads
                                                               before). It is placed at x = 117 to 121 um instead of
                                                               103 to 104 um, and it keeps the AND2x4 and OR2x6 of the
                                                               lowest threshold that the repair after the clock tree
                                                               chose. In release 1.2 the repair after routing sized
                                                               them back to AND2x2 and OR2x4.
East translation ready, hold      +21.6  synthesis,            The same gates shorten the early paths. The worst pin is
                                         repair sizing         now ``xlt0_ready`` (90.9 ps to its flop through an AND2x4
                                                               and an AOI21x1 of the lowest threshold), where
                                                               ``xlt3_ready`` took 111.9 ps before.
East memory request ready, setup  -47.0  hold repair,          The path from ``mem_req_ready`` no longer passes a hold
                                         placement             buffer (a BUFx2 of 44.5 ps that the repair after routing
                                                               put there in release 1.2), and it passes one slew buffer
                                                               instead of two. It takes 365.0 ps to its memory-port
                                                               flop instead of 435.6 ps.
South test, setup                 +34.3  hold repair           At ``scan_in[3]`` the input buffer is a delay cell
                                                               (HB2xp67, 68.5 ps, against a BUFx2 of 32.3 ps) followed
                                                               by two hold buffers (HB3xp67 and HB1xp67) where release
                                                               1.2 had one HB4xp67. The path takes 193.8 ps instead of
                                                               139.5 ps. The new scan order starts the chain at another
                                                               flop, but both first flops lie within 18 um of the pin.
North register port, setup        +19.7  placement             ``axi_wvalid`` reaches ``u_registers.write_data`` in
                                                               278.5 ps instead of 260.5 ps. The write enable's slew
                                                               buffer from the placement stage is a BUFx4 with 36 loads
                                                               (a BUFx5 with 34 before), and the gate ahead of it
                                                               drives 13.0 fF instead of 10.2 fF.
East memory responses, setup      +18.4  hold repair           The worst pin is now ``mem_rsp_data[247]``. The repair
                                                               after routing made its input buffer a delay cell
                                                               (HB2xp67, 86.7 ps, against a BUFx2 of 34.1 ps) ahead of
                                                               its hold buffer. Its flop is placed at y = 120.4 um, 25 um
                                                               south of the pin, where it sat beside the pin before.
East memory responses, hold       -16.8  hold repair           Release 1.2's worst pin, ``mem_rsp_id[2]``, now has a
                                                               hold buffer (HB2xp67, 80.7 ps) behind its input buffer,
                                                               and its shortest path grows from 94.8 to 123.1 ps. The
                                                               worst pin is now ``mem_rsp_data[74]``.
West requests, hold               -18.5  synthesis             Release 1.2's worst pin, ``req0_valid``, drove a BUFx12f
                                                               with 11 loads and reached ``u_port0.lookup_valid`` in
                                                               84.1 ps. In r24 it drives a BUFx2 and an AND2x4, and its
                                                               shortest path (through a slew buffer with 53 loads)
                                                               takes 144.8 ps. The worst pin is now ``req2_va[26]``
                                                               (101.0 ps, behind an HB1xp67 where release 1.2 had an
                                                               HB2xp67).
North register port, late         +22.8  synthesis, placement  The worst pin is now ``axi_awready``, behind the
                                                               register-port reset synchronizer at (85.7, 117.7)
                                                               ((86.4, 95.6) before). The path passes an INVx1, an
                                                               AO32x2 with five loads, an INVx1 with six loads
                                                               (102.6 ps) and a NOR2x2, 452.2 ps from the flop's clock
                                                               against 415.5 ps. Release 1.2's worst pin,
                                                               ``axi_rdata[30]``, has its flop placed near its pin at
                                                               (69.7, 192.5) instead of (85.6, 42.1) and arrives 170 ps
                                                               earlier. In shift mode, where the synchronizer is
                                                               bypassed, this gives the -133.9 ps.
North fault interrupt, late       -69.0  synthesis             The path from the same synchronizer to ``irq_fault``
                                                               passes three gates (INVx1, AO32x2, AND2x2) where release
                                                               1.2 had four and a slew buffer. It takes 324.2 ps from
                                                               the flop's clock instead of 396.7 ps.
East memory requests, late        -107.9 synthesis, placement  Release 1.2's worst pin, ``mem_req_valid``, hung at the
                                                               end of the core reset's buffer tree (691.3 ps). In r24
                                                               it takes the reset net at an INVx2 ahead of the buffers
                                                               and arrives at 540.6 ps. The worst pin is now
                                                               ``mem_req_addr[20]``, whose flop
                                                               ``u_memory_port.slot[0][152]`` is placed at x = 105.4 um
                                                               instead of 158.6 um. The INVx1 behind it drives 11.3 fF
                                                               (115.6 ps). In shift mode this gives +19.5 ps, because
                                                               release 1.2's worst pin there was ``mem_req_id[2]``
                                                               (558.0 ps, 582.4 ps now at ``mem_req_addr[20]``).
East memory response ready, late  +44.0  placement,            The core reset synchronizer is placed at (105.3, 122.9)
                                         clock tree            instead of (87.4, 43.2), and its clock comes 9.6 ps
                                                               later. The output gate of ``mem_rsp_ready`` at
                                                               (146.6, 179.3) hangs at the end of the reset's buffer
                                                               tree (AO32x1, INVx2, BUFx10, a BUFx24 with 61 loads and a
                                                               BUFx16f with 20), 445.6 ps from the flop's clock against
                                                               404.9 ps.
West request ready, late          -71.6  synthesis             In release 1.2 the ready flop of port 0 reached
                                                               ``req0_ready`` through an AO21x1 and two slew buffers
                                                               with 51 and 31 loads (681.7 ps). In r24 the output gate
                                                               has a net of its own (a BUFx3 and a NOR2x1, 539.5 ps).
                                                               The worst pin is now ``req1_ready`` behind the core reset
                                                               synchronizer (610.3 ps, 557.9 ps before). In shift mode
                                                               the worst pin comes from the ready flops alone, which
                                                               gives -116.9 ps.
West returns, late                -65.9  placement             Release 1.2's worst pin, ``ret2_valid``, took the core
                                                               reset through a BUFx12 with 24 loads that the placement
                                                               stage put at (69.2, 148.5), 57 um north of the NOR2x2 it
                                                               drives (698.5 ps). In r24 the reset buffers of the
                                                               returns lie between the synchronizer and the gates, and
                                                               ``ret1_valid`` and ``ret2_valid`` arrive at 633.0 and
                                                               632.6 ps.
South test, late                  -21.0  scan order            The chains end at other flops. Release 1.2's worst pin,
                                                               ``scan_out[13]``, ended at a flop behind a slew buffer
                                                               with seven loads (505.4 ps). Its last flop now drives the
                                                               output buffer directly (431.1 ps). The worst pin is now
                                                               ``scan_out[10]``, whose last flop
                                                               (``u_l2_tlb.sram_write_data[109]``) sits near the north
                                                               edge at y = 222.5 um (486.9 ps).
North fault interrupt, early      -19.2  synthesis             The fault register's QN drives 1.1 fF (79.3 ps from clock
                                                               to QN) instead of 5.9 fF (113.2 ps), because an INVx1 and
                                                               an AND2x2 take the place of the NOR2x2 that it drove. In
                                                               shift mode the late figure moves by -18.9 ps for the same
                                                               reason.
East memory response ready, early -18.2  synthesis,            The ready flop changes the same way (1.3 fF on its QN
                                         clock tree            instead of 2.8 fF, INVx1 and AND2x2 instead of NOR2x1),
                                                               and its clock comes 4.4 ps sooner.
West request ready, early         -24.6  repair sizing         The worst pin is now ``req2_ready``, whose ready flop
                                                               drives a NOR2x2 (49.8 ps) that the repair after the clock
                                                               tree sized up, where release 1.2 has a NOR2x1 (83.8 ps).
                                                               Release 1.2's worst pin was ``req1_ready`` from the reset
                                                               synchronizer (458.5 ps). In shift mode, where
                                                               ``req2_ready`` was already the worst pin, this gives
                                                               -49.2 ps.
East translations, late, shift    +18.6  placement             The output gate of ``xlt3_valid`` (a NOR2x1) is placed
                                                               beside the pin at x = 158.4 um instead of beside its
                                                               flop, and the flop's QN reaches it through a slew buffer
                                                               (BUFx2, 83.8 ps). The path takes 344.7 ps from the flop's
                                                               clock instead of 326.4 ps.
================================= ====== ===================== ==========================================================

Most moves come from synthesis and placement. The clock tree stage accounts
for the register-port clock gate and for a few ps of launch clock, and the
scan order shows only at the chain ends. At the scan inputs the new order
changed the first flops but not their distance from the pins, and the move
there is the hold repair's.

Pin loads change by 1 fF or more at four pins. ``test_mode`` gains 6.8 fF,
because the reset bypass gates that it drives sit near the synchronizers at
y = 118 to 123 um instead of 43 to 96 um. ``clk`` gains 2.5 fF with its
longer wire. ``clk_axi_en`` and ``req0_valid`` lose 1.7 fF each (BUFx2 input
buffers instead of BUFx12f). ``rst_n`` gains 0.6 fF and ``req1_valid`` loses
0.6 fF, and no other pin moves by more than 0.5 fF. In shift mode the
combinational arcs from the reset pins move by up to 124 ps with the reset
gates (``ret1_valid`` from ``rst_n``, late, SS). The worst shift-mode setup
slack of ``rst_n`` falls by 26.1 ps to 1,507.8 ps at SS, and that of
``rst_axi_n`` by 51.4 ps to 1,557.2 ps.

A cluster built on release 1.2's views must be timed again with release
1.3's models. Pins, layers, arcs and budgets stay, but the figures do not.

What stays open
---------------

* The function-mode SDC refers 2,184 core port delays to the clock pin of the
  spare flop ``spare_band2_0_1_SDFHx1_0``. A metal ECO that uses this flop
  must keep its clock pin on ``clkbuf_leaf_130_clk``, or the SDC must be
  written again.
* The model asks 21.6 ps more hold at the translation ready pins at SS and
  7.1 ps more at FF, and the flat block's hold slack there at FF is 13.2 ps
  (``xlt2_ready``, 21.7 ps at ``xlt3_ready`` before). A cluster that set its
  hold margin at these pins from release 1.2's model loses that much.
* The clock tree stage's choice of ICGx5p33DC for the register-port gate adds
  67 ps to the setup requirement at ``clk_axi_en``. The budget still holds,
  with 307.6 ps of slack at SS (366.3 ps before).

Not read
--------

* The causes at TT and FF were not traced. Every traced move is smaller at FF
  than at SS, and at ``scan_out`` the late move changes sign (-21.0 ps at SS,
  +13.0 ps at FF). The untraced moves are 13.8 ps or less at SS (South test,
  hold) and 10.2 ps or less at TT and FF.
* Couplings were not compared in either SPEF.
* The models were not compared with the figures of r24's own sign-off,
  which was still running when they were read. It ended in SIGNOFF PASS
  (``runs/r24_release.rst``).
* The path excerpts of release 1.2 were not run again, so the worst internal
  slacks above stand alone.
