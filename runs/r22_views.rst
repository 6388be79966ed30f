r22: release 1.3's hand-off views as an integrator reads them
=============================================================

Figures from run r22 and from release 1.2's ECO database of run r21. Run r22
was built with the first scan order, which changed 18 registers of port 0
(``runs/r22_spare_base.rst``). Its reading is kept for the causes that it
traced, and the release's figures are those of run r24
(``runs/r24_views.rst``).

Release 1.3 is a new all-layer base on the revision 1.2 RTL. It is to keep
release 1.2's function, pins and outline, and it adds 105 spare-cell clusters
(1,470 cells named ``spare_*``) and orders the scan chains again by clock leaf
after the clock tree. The abstract and the six timing models (function and
shift mode at SS, TT and FF) of r22 were read as the cluster integrator will
read them and compared with release 1.2's.

What was run
------------

``R12`` is a clone of commit ``07bd9bc`` in which release 1.2 was rebuilt. The
rebuild reproduced release 1.2's frozen base byte for byte (final DEF SHA-256
``54001cab9e60d7a5ab8543b73ab2b44b8b794ff46c2e321e4afa9951596d3647``), and its
ECO folder holds release 1.2's views. These commands ran in the working tree
after r22 had written its views and while r22's sign-off was still running::

    make -n timing-paths port-timing read-views RECORDS=build/views_r22/base \
        RECORD_SIGNOFF=build/signoff/spindletree_mmu
    make timing-paths port-timing read-views RECORDS=build/views_r22/base \
        RECORD_SIGNOFF=build/signoff/spindletree_mmu
    make read-views FLOW=$R12/build/eco1/flow RECORDS=build/views_r22/r12
    make compare-views RECORDS=build/views_r22/base \
        BASE_VIEWS=$R12/build/eco1/flow/views
    make test-read-views test-compare-views RECORDS=build/views_r22/base

``make -n`` listed only the reading sessions, so no flow stage ran. The view
stamp of r22 holds the checksum of its final database. The sign-off's
extraction was complete when the path excerpts read it (SS, TT and FF, one
extraction written three times), and they give a worst setup slack of
+49.7 ps in function mode at SS and a worst hold slack of +2.5 ps at FF in
both modes, at the write data of a second-level TLB macro. The flat port
timing and the models come from the flow's own SPEF. The reading of r22
passed, and so did the reading of release 1.2, whose figures are those of run
e03 to the last digit. The comparison failed on the SDC files alone, and
both tests passed::

    compare_views: 40 differences at the interface
    test-read-views: truncated view refused, exit 1: PASS
    test-compare-views: lost arc refused, exit 1: PASS

The causes below were traced with ``report_checks`` in sessions set up as
``make port-timing`` (one corner loaded, SS, function and shift mode) on both
final databases.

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
picks another register. With the reference pin replaced by a placeholder, both
pairs of files are equal command for command. The comparison reports this
as 40 differences, the first ten commands of each side in each file. Clock
arrival at the reference pins, SS, flow SPEF, early and late in ps:

======== ======= ======= =============================================== =============
SDC      Clock   Release Reference pin                                   Arrival
======== ======= ======= =============================================== =============
func     clk     1.2     ``u_port3.result_ppn[0]$_DFFE_PP_/CLK``         206.1, 246.8
func     clk     1.3     ``spare_band2_0_1_SDFHx1_0/CLK``                210.6, 248.6
func     axi_clk 1.2     ``u_axi_reset.first$_DFF_P_/CLK``               208.8, 241.3
func     axi_clk 1.3     ``u_registers.ar_held$_DFF_P_/CLK``             210.4, 247.0
shift    clk     1.2     ``u_port3.ret_cause[0]$_DFFE_PP_/CLK``          203.0, 244.1
shift    clk     1.3     ``u_miss_queue.replay_request[10]$_DFFE_PP_``   204.7, 244.3
======== ======= ======= =============================================== =============

The port delays of the written SDC therefore move by 0.2 to 5.8 ps against
release 1.2's. This is an allowed difference. Note that in function mode the
core ports now refer to a spare flop.

Timing models
-------------

Every model has the same 1,204 pins and the same arcs as release 1.2's, and
6,940 tables (function mode) or 7,096 (shift mode) were compared in each. The
models' cell area grows from 17,984.854 to 18,065.395 um2.

Each model was read at the flat block's port and clock slews and set beside
the flat block's worst pin of each interface, as in run e03. The part that
the models leave to the integrator holds the clock port's driver, the clock
uncertainty (35 ps setup, 8 ps hold) and the 5% derate of the clock-to-output
arcs. The driver is slower in r22 (21.2 ps early and 24.1 ps late at SS, 12.1
and 13.7 ps at TT, 7.5 and 8.4 ps at FF, against 18.4 and 21.2 ps at SS
before), because the clock root buffer moved from (85, 82) to (90, 95) um and
the ``clk`` wire grew from 9.9 to 12.1 fF. Less that part, the worst pin of
every interface agrees with the flat block within 1.1 ps in all six models,
and every pin within 2.2 ps (``xlt3_pa[41]``, early, SS).

The worst-pin figures of release 1.2 (r21) and 1.3 (r22), and r22's residual
against the flat block, in ps. Setup and hold are the requirements at the pin,
late and early the clock-to-output arcs. A positive move is a later arrival or
a larger requirement. Function mode:

========================== ===== ====== ====== ====== ==== ====== ====== ====== ==== ====== ====== ====== ====
Corner                                       SS                        TT                        FF
-------------------------- ----- ------------------------- ------------------------- -------------------------
Interface                  Check 1.2    1.3    Move   Res. 1.2    1.3    Move   Res. 1.2    1.3    Move   Res.
========================== ===== ====== ====== ====== ==== ====== ====== ====== ==== ====== ====== ====== ====
North register port        setup 104.5  111.8  +7.3   -0.7 55.3   59.1   +3.8   -0.6 30.7   32.6   +1.9   -0.9
North clock phase enable   setup -21.1  41.8   +62.9  -0.5 -13.0  13.5   +26.5  -0.5 -11.8  1.8    +13.6  -0.8
East memory request ready  setup 256.9  250.5  -6.4   -0.6 169.7  162.8  -6.9   -0.5 125.7  119.4  -6.2   -0.8
East memory responses      setup 14.1   10.3   -3.8   -0.6 -13.3  -15.2  -1.8   -0.5 -26.4  -25.5  +0.9   -0.8
West requests              setup 166.2  159.5  -6.7   -0.5 96.8   100.4  +3.6   -0.5 64.6   75.7   +11.1  -0.7
East translation ready     setup 296.2  228.1  -68.1  -0.5 199.1  148.2  -50.9  -0.4 148.6  115.9  -32.7  -0.8
South test                 setup -14.5  16.3   +30.9  -0.5 -27.3  -11.7  +15.6  -0.5 -34.4  -25.1  +9.3   -0.8
North register port        hold  144.1  143.9  -0.2   +0.7 117.2  114.5  -2.8   +0.6 103.4  101.0  -2.3   +0.9
North clock phase enable   hold  70.8   48.7   -22.1  +0.6 52.9   46.1   -6.8   +0.6 42.6   43.9   +1.2   +0.9
East memory request ready  hold  136.2  87.9   -48.3  +0.6 109.3  74.7   -34.5  +0.5 94.6   68.5   -26.1  +0.8
East memory responses      hold  138.6  130.8  -7.8   +0.6 110.3  108.3  -2.0   +0.5 98.2   96.1   -2.1   +0.9
West requests              hold  153.4  141.1  -12.3  +0.5 116.8  110.7  -6.1   +0.6 99.4   96.0   -3.4   +0.9
East translation ready     hold  124.3  156.0  +31.7  +0.6 98.3   117.1  +18.7  +0.5 84.6   96.0   +11.4  +0.8
South test                 hold  145.6  135.3  -10.3  +0.5 112.1  105.8  -6.2   +0.6 97.4   94.4   -3.0   +0.9
North register port        late  617.4  652.0  +34.6  +0.4 430.3  454.8  +24.5  +0.5 325.8  342.7  +16.9  +0.7
North fault interrupt      late  587.3  525.5  -61.9  +0.6 412.1  370.5  -41.6  +0.5 312.9  282.9  -30.0  +0.8
East memory requests       late  638.5  550.2  -88.3  +0.7 456.3  381.2  -75.1  +0.6 353.8  287.6  -66.2  +1.0
East memory response ready late  594.5  707.9  +113.4 +0.7 425.7  497.2  +71.4  +0.7 332.1  384.1  +52.0  +0.8
West request ready         late  628.8  626.9  -1.9   +0.6 445.9  436.2  -9.6   +0.7 342.7  332.5  -10.2  +0.6
West returns               late  645.3  649.8  +4.5   +0.2 466.3  465.9  -0.4   +0.7 365.6  361.1  -4.4   +0.8
East translations          late  595.8  615.2  +19.4  +0.1 426.1  436.0  +9.9   +0.3 333.0  336.4  +3.4   +0.6
South test                 late  460.9  507.0  +46.1  +0.1 325.1  358.7  +33.6  +0.3 253.1  276.6  +23.5  +0.7
North register port        early 377.0  365.1  -11.9  +1.1 272.6  261.4  -11.2  +0.9 212.8  202.8  -10.1  +1.1
North fault interrupt      early 430.0  418.4  -11.6  +1.1 304.2  297.1  -7.1   +0.9 233.7  227.9  -5.8   +1.1
East memory requests       early 347.4  335.2  -12.2  +1.1 249.9  242.1  -7.9   +0.8 194.8  190.0  -4.8   +1.1
East memory response ready early 411.1  391.9  -19.1  +0.8 289.9  279.4  -10.5  +0.7 221.0  216.6  -4.4   +0.9
West request ready         early 462.9  440.4  -22.5  +0.9 334.3  313.6  -20.7  +0.7 253.2  240.4  -12.8  +0.9
West returns               early 387.2  383.6  -3.6   +0.8 275.8  278.8  +3.0   +0.7 211.9  214.4  +2.5   +0.9
East translations          early 378.5  367.8  -10.7  +0.8 270.6  262.4  -8.2   +0.7 208.4  201.4  -7.1   +0.9
South test                 early 338.5  347.3  +8.9   +0.9 241.0  252.3  +11.4  +0.7 185.6  195.4  +9.8   +0.9
========================== ===== ====== ====== ====== ==== ====== ====== ====== ==== ====== ====== ====== ====

In shift mode the reset synchronizers are bypassed, so the latest paths to the
gated outputs start at data flops. The rows that differ from function mode in
either release:

========================== ===== ====== ====== ====== ==== ====== ====== ====== ==== ====== ====== ====== ====
Corner                                       SS                        TT                        FF
-------------------------- ----- ------------------------- ------------------------- -------------------------
Interface                  Check 1.2    1.3    Move   Res. 1.2    1.3    Move   Res. 1.2    1.3    Move   Res.
========================== ===== ====== ====== ====== ==== ====== ====== ====== ==== ====== ====== ====== ====
East translation ready     hold  124.3  156.0  +31.7  +0.6 99.5   117.1  +17.5  +0.5 87.4   96.0   +8.6   +0.8
North register port        late  617.4  463.2  -154.2 +0.9 430.3  320.0  -110.3 +0.6 325.8  244.8  -81.0  +1.0
North fault interrupt      late  461.8  451.6  -10.2  +0.9 327.3  315.5  -11.8  +0.7 251.4  241.0  -10.4  +0.8
East memory requests       late  511.1  521.6  +10.5  +0.7 354.9  361.5  +6.6   +0.6 267.5  273.5  +6.0   +0.9
East memory response ready late  436.6  422.8  -13.8  +0.5 308.8  299.3  -9.4   +0.3 235.9  230.7  -5.2   +0.8
West request ready         late  628.8  538.9  -89.9  +0.2 445.9  375.7  -70.2  +0.3 342.7  282.8  -59.9  +0.7
West returns               late  511.2  518.7  +7.4   +0.2 350.7  353.8  +3.1   +0.3 262.7  262.6  -0.1   +0.7
East translations          late  523.2  527.2  +4.0   +0.2 364.8  364.9  +0.1   +0.3 275.6  273.8  -1.9   +0.6
West request ready         early 487.5  440.4  -47.1  +0.9 339.9  313.6  -26.3  +0.7 253.2  240.4  -12.8  +0.9
========================== ===== ====== ====== ====== ==== ====== ====== ====== ==== ====== ====== ====== ====

What changed between release 1.2 and 1.3
----------------------------------------

Release 1.2 was an ECO that moved no cell, and its views moved by 15.5 ps at
most (run e03). Release 1.3 is synthesized, placed, clocked and repaired
anew, so its figures move by up to 113 ps at the worst pin of an interface and
by up to 204 ps at one table point (``axi_rdata[25]``, early). Synthesis of
the revision 1.2 RTL gives 1,561 clock gates, 22 fewer than release 1.2's
base, and the repair after the clock tree resized 10,707 cells (9,669 in
release 1.2). Every port still meets its constraints in all six views, the
closest being a hold slack of 3.0 ps at ``axi_wstrb[0]`` in shift mode at FF
(3.2 ps at ``axi_wdata[9]`` in release 1.2). Each move below was traced on the
flat block, whose worst pin moves with the model. Function mode at SS unless
named, slack of the interface's worst path in ps:

================================ ====== ============== ==========================================================
Interface, check                 Move   Slack 1.2, 1.3 Cause
================================ ====== ============== ==========================================================
North clock phase enable, setup  +62.9  366.3, 312.2   The clock tree stage sized the register-port clock gate to
                                                       ICGx5p33DC_ASAP7_75t_L (ICGx3_ASAP7_75t_SL before). Its
                                                       enable setup is 98.8 ps instead of 40.8 ps, and the pin's
                                                       input buffer is a BUFx2 instead of a BUFx12f.
North clock phase enable, hold   -22.1  113.6, 126.2   The same gate has a hold time of -40.2 ps (-16.1 ps
                                                       before).
East translation ready, setup    -68.1  94.7, 165.4    The gates behind the ready pins are faster (AND2x4 and
                                                       OR2x6 of the lowest threshold), and ``xlt3_ready`` has no
                                                       hold buffer (51.9 ps before).
East translation ready, hold     +31.7  55.2, 19.5     The same gates shorten the early path of ``xlt2_ready`` by
                                                       48 ps. Its slack at FF is 8.8 ps (21.7 ps at
                                                       ``xlt3_ready`` before).
East memory request ready, hold  -48.3  43.4, 87.2     The input buffer is a delay cell (HB2xp67), and the early
                                                       path ends at ``u_memory_port.valid[1]`` through an AO33x2.
South test, setup                +30.9  365.4, 338.1   The hold repair made the scan inputs' own buffers delay
                                                       cells (HB2xp67, 68.5 ps at ``scan_in[3]`` against a BUFx2
                                                       of 32.3 ps), ahead of the hold buffer that both releases
                                                       have.
East memory response ready, late +113.4 261.5, 138.4   The output gate of ``mem_rsp_ready`` hangs at the end of
                                                       the core reset's buffer tree. From the synchronizer the
                                                       path passes an AO32x1, an INVx1 driving 9.7 fF at 151 ps
                                                       slew, a BUFx10, a BUFx24 and a BUFx16f (518.5 ps from the
                                                       flop's clock, 404.9 ps before).
East memory requests, late       -88.3  215.5, 303.9   ``mem_req_valid`` takes the same reset net at the INVx1,
                                                       ahead of its buffers (352.9 ps, 450.9 ps before).
North fault interrupt, late      -61.9  856.8, 919.9   The path from the register-port reset synchronizer passes
                                                       three gates, where release 1.2 had four and a slew buffer.
North register port, late        +34.6  825.1, 787.3   The worst pin is now ``axi_arready`` behind the same
                                                       synchronizer (an AO32x2, an INVx1 with six loads and a
                                                       NOR2x2). Release 1.2's worst, ``axi_rdata[30]``, lost its
                                                       slew buffer and 22.7 fF of wire and arrives 174 ps
                                                       earlier. In shift mode, where the synchronizer is
                                                       bypassed, this gives the -154.2 ps.
South test, late                 +46.1  381.5, 329.8   The chains end at other flops after the new order. The
                                                       last flop before ``scan_out[15]`` drives three loads and
                                                       10 fF (147.5 ps from clock to QN).
East translations, late          +19.4  240.4, 216.3   ``xlt1_valid``, reset-gated, is launched 6.3 ps later and
                                                       takes 14.5 ps more on the gating.
West request ready, late, shift  -89.9  6496.8, 6590.1 The ready flops no longer drive their outputs through two
                                                       slew buffers (BUFx8 with 51 loads and BUFx4 with 31).
West request ready, early        -22.5  212.6, 195.3   The worst pin is now ``req2_ready``, whose ready flop
                                                       drives a NOR2x2 (49.2 ps) where release 1.2 had a NOR2x1
                                                       (83.8 ps). In shift mode, where ``req2_ready`` was already
                                                       the worst pin, this gives -47.1 ps.
================================ ====== ============== ==========================================================

The other early clock-to-output figures fall by 3.6 to 19.1 ps at SS, and at
each of them the launching flop's early clock arrives 3 to 10 ps sooner. Only
``scan_out`` rises (+8.9 ps), with the new chain ends. Pin loads change by
1 fF or more at six pins. ``clk`` gains 2.2 fF of wire and
``test_mode`` 6.3 fF, because the reset bypass gates that it drives now sit
near y = 120 um instead of 43 to 96 um. ``rst_n`` and ``rst_axi_n`` gain 1.7
and 1.6 fF (BUFx12f input buffers), and ``clk_axi_en`` and ``req0_valid`` lose
1.7 fF each (BUFx2). No other pin moves by more than 0.6 fF. In shift mode
the combinational arcs from the reset pins move by up to 130 ps with the
reset gates, and the worst shift-mode setup slack of ``rst_n`` falls by
71.3 ps to 1,462.5 ps at SS.

The 64 request pins of ports 0 and 1 no longer carry the pessimistic figures
that run r20 traced to the AO21 of their enable multiplexer. In r22 their
request registers sit on ``clk`` without a clock gate, as those of ports 2 and
3 do, and their largest residual is 0.9 ps (11.6 ps before, at
``req1_va[19]``, setup, SS).

A cluster built on release 1.2's views must be timed again with release
1.3's models. Pins, layers, arcs and budgets stay, but the figures do not.

What stays open
---------------

* r22 was built with the first scan order (commit ``6c27021``). Its sign-off,
  still running when the views were read, reports in its equivalence item 18
  registers of port 0 that differ from the RTL (``u_port0.check_hit[0]`` to
  ``[11]``, and bits 43, 54 and 63 of ``check_request`` and
  ``lookup_request``). Commit ``debe212`` mends the scan order, and its
  message gives the cause: the first order moved a slew buffer's functional
  loads in three chains. The views must be read again from the base that the
  mended order builds, and the figures above may move at port 0's request
  pins and at the chain ends.
* The function-mode SDC refers 2,184 core port delays to the clock pin of the
  spare flop ``spare_band2_0_1_SDFHx1_0``. A metal ECO that uses this flop
  must keep its clock pin on its leaf, or the SDC must be written again.
* The model asks 11.4 ps more hold at the translation ready pins at FF
  (31.7 ps at SS), and the flat block's slack there is 8.8 ps. A cluster that
  set its hold margin at these pins from release 1.2's model loses that much.
* The clock tree stage's choice of ICGx5p33DC for the register-port gate adds
  58 ps of setup at ``clk_axi_en``. The budget still holds, with 312.2 ps of
  slack at SS.

Not read
--------

* The causes at TT and FF and in shift mode were not traced apart from the
  rows named above. Every traced move is smaller at FF than at SS. The
  untraced moves are 13.8 ps or less at SS, and some change sign between
  corners.
* Couplings were not compared in either SPEF.
* The views against the figures of r22's own sign-off, which was still
  running.
* The path excerpts of release 1.2 were not run again, so the worst internal
  slacks above stand alone.
