e03: release 1.2's hand-off views as an integrator reads them
=============================================================

Figures from release run r21's databases (frozen and ECO).

Revision 1.2 is a functional ECO on release 1.1's routed database and keeps
its pins, outline and constraints. The abstract and the six timing models
(function and shift mode at SS, TT and FF) of both r21 databases were read as
the cluster integrator will read them, and the ECO's views were compared with
release 1.1's.

What was run
------------

``R21`` is the clone of commit ``07bd9bc`` in which r21 ran ``make signoff``.
Once both view sets were complete, these commands ran in the working tree,
whose flow, constraint and record scripts are those of ``07bd9bc``::

    make timing-paths port-timing read-views FLOW=$R21/build/flow \
        RECORDS=build/views_r21/frozen RECORD_SIGNOFF=$R21/build/signoff/spindletree_mmu
    make timing-paths port-timing read-views FLOW=$R21/build/eco1/flow \
        RECORDS=build/views_r21/eco RECORD_SIGNOFF=$R21/build/signoff/spindletree_mmu_eco1
    make compare-views FLOW=$R21/build/eco1/flow RECORDS=build/views_r21/eco \
        BASE_VIEWS=$R21/build/flow/views

``make -n`` listed only the reading sessions, so no flow stage ran. Both
readings and the comparison passed. The frozen views are byte for byte those
written earlier from release 1.1's database, and the ECO's view stamp holds the
checksum of its final database. The path excerpts read each run's sign-off
extraction without a warning, and their worst slacks move by 0.2 ps at most.
The causes below were traced with ``report_checks`` in sessions set up as
``make port-timing``, and in the coupling entries of both SPEF files.

Abstract
--------

The ECO's LEF is byte for byte release 1.1's. It is 174.852 x 226.530 um, the
size of both routed DEFs, and its 1,204 signal pins stand where the routed DEF
has them. The power pins are the M9 straps, 17 of VDD and 18 of VSS, 2 um wide
at a 10 um pitch.

====== ========= ========== =====
Side   Inputs    Outputs    Layer
====== ========= ========== =====
West   316       68         M4
East   265       410        M4
North  66        42         M5
South  21        16         M5
====== ========= ========== =====

Timing models
-------------

Each model was read at the flat block's port and clock slews and set beside
the flat block's worst pin of each interface, timed from the same SDC and the
flow's final SPEF, in ps. Setup and hold are the requirements at the pin, and
late and early are the clock-to-output arcs. The explained part is what the
models leave to the integrator. It holds the clock port's driver (18.4 ps
early and 21.2 ps late at SS, 10.7 and 12.2 ps at TT, 6.8 and 7.7 ps at FF),
the clock uncertainty (35 ps setup, 8 ps hold) and the 5% derate of the
clock-to-output arcs. Function mode:

========================== ===== ===== ===== ===== ==== ===== ===== ===== ==== ===== ===== ===== ====
Corner                           SS                     TT                     FF
-------------------------- ----- ---------------------- ---------------------- ----------------------
Interface                  Check Model Flat  Expl. Res. Model Flat  Expl. Res. Model Flat  Expl. Res.
========================== ===== ===== ===== ===== ==== ===== ===== ===== ==== ===== ===== ===== ====
North register port        setup 104.5 120.7 +16.6 -0.3 55.3  79.0  +24.3 -0.6 30.7  58.4  +28.2 -0.5
North clock phase enable   setup -21.1 -5.6  +16.6 -1.1 -13.0 10.2  +24.3 -1.2 -11.8 15.6  +28.2 -0.8
East memory request ready  setup 256.9 273.1 +16.6 -0.3 169.7 193.5 +24.3 -0.6 125.7 153.4 +28.2 -0.5
East memory responses      setup 14.1  30.5  +16.6 -0.2 -13.3 10.6  +24.3 -0.4 -26.4 1.4   +28.2 -0.4
West requests              setup 166.2 182.6 +16.6 -0.2 96.8  120.7 +24.3 -0.4 64.6  92.4  +28.2 -0.5
East translation ready     setup 296.2 312.6 +16.6 -0.2 199.1 222.9 +24.3 -0.5 148.6 176.4 +28.2 -0.4
South test                 setup -14.5 1.9   +16.6 -0.1 -27.3 -3.3  +24.3 -0.4 -34.4 -6.7  +28.2 -0.5
North register port        hold  144.1 173.6 +29.2 +0.2 117.2 137.8 +20.1 +0.4 103.4 119.5 +15.7 +0.5
North clock phase enable   hold  70.8  99.5  +29.2 -0.5 52.9  73.1  +20.1 0.0  42.6  58.6  +15.7 +0.2
East memory request ready  hold  136.2 165.7 +29.2 +0.2 109.3 129.9 +20.1 +0.4 94.6  110.8 +15.7 +0.5
East memory responses      hold  138.6 168.0 +29.2 +0.2 110.3 130.9 +20.1 +0.5 98.2  114.4 +15.7 +0.5
West requests              hold  153.4 182.9 +29.2 +0.3 116.8 137.2 +20.1 +0.2 99.4  115.2 +15.7 +0.1
East translation ready     hold  124.3 153.7 +29.2 +0.2 98.3  118.9 +20.1 +0.4 84.6  100.8 +15.7 +0.5
South test                 hold  145.6 175.0 +29.2 +0.2 112.1 132.6 +20.1 +0.4 97.4  113.5 +15.7 +0.5
North register port        late  617.4 669.7 +52.0 +0.2 430.3 464.3 +33.7 +0.3 325.8 350.1 +24.0 +0.3
North fault interrupt      late  587.3 638.0 +50.5 +0.1 412.1 445.1 +32.8 +0.3 312.9 336.5 +23.3 +0.2
East memory requests       late  638.5 691.3 +53.1 -0.2 456.3 491.8 +35.0 +0.5 353.8 379.6 +25.4 +0.4
East memory response ready late  594.5 645.4 +50.9 0.0  425.7 459.9 +33.5 +0.7 332.1 356.9 +24.3 +0.5
West request ready         late  628.8 681.7 +52.6 +0.3 445.9 480.8 +34.5 +0.5 342.7 367.7 +24.8 +0.2
West returns               late  645.3 698.5 +53.4 -0.3 466.3 501.9 +35.5 +0.1 365.6 391.9 +26.0 +0.4
East translations          late  595.8 646.5 +51.0 -0.2 426.1 460.0 +33.5 +0.4 333.0 357.5 +24.3 +0.1
South test                 late  460.9 505.4 +44.2 +0.2 325.1 353.9 +28.4 +0.3 253.1 273.9 +20.4 +0.4
North register port        early 377.0 377.2 -0.4  +0.6 272.6 270.4 -3.0  +0.7 212.8 209.6 -3.9  +0.6
North fault interrupt      early 430.0 427.6 -3.1  +0.7 304.2 300.4 -4.6  +0.7 233.7 229.3 -4.9  +0.6
East memory requests       early 347.4 349.1 +1.0  +0.7 249.9 248.8 -1.9  +0.8 194.8 192.4 -3.0  +0.6
East memory response ready early 411.1 409.5 -2.1  +0.6 289.9 286.9 -3.9  +0.8 221.0 217.4 -4.3  +0.7
West request ready         early 462.9 458.5 -4.7  +0.4 334.3 328.8 -6.1  +0.6 253.2 247.8 -5.9  +0.5
West returns               early 387.2 386.7 -0.9  +0.4 275.8 273.2 -3.2  +0.6 211.9 208.5 -3.8  +0.5
East translations          early 378.5 378.4 -0.5  +0.4 270.6 268.3 -2.9  +0.6 208.4 205.3 -3.6  +0.5
South test                 early 338.5 340.5 +1.5  +0.5 241.0 240.2 -1.4  +0.6 185.6 183.7 -2.5  +0.5
========================== ===== ===== ===== ===== ==== ===== ===== ===== ==== ===== ===== ===== ====

In shift mode the reset synchronizers are bypassed, so the latest paths from
a register to the gated outputs start at data flops. The reset pins' own arcs
are not compared. The rows that differ from function mode:

========================== ===== ===== ===== ===== ==== ===== ===== ===== ==== ===== ===== ===== ====
Corner                           SS                     TT                     FF
-------------------------- ----- ---------------------- ---------------------- ----------------------
Interface                  Check Model Flat  Expl. Res. Model Flat  Expl. Res. Model Flat  Expl. Res.
========================== ===== ===== ===== ===== ==== ===== ===== ===== ==== ===== ===== ===== ====
East translation ready     hold  124.3 153.7 +29.2 +0.2 99.5  118.9 +20.1 -0.8 87.4  100.8 +15.7 -2.3
North fault interrupt      late  461.8 506.3 +44.3 +0.2 327.3 356.3 +28.5 +0.4 251.4 272.1 +20.3 +0.5
East memory requests       late  511.1 558.0 +46.7 +0.1 354.9 385.1 +29.9 +0.4 267.5 288.8 +21.1 +0.3
East memory response ready late  436.6 480.0 +43.0 +0.4 308.8 336.8 +27.6 +0.4 235.9 255.9 +19.5 +0.5
West returns               late  511.2 558.0 +46.7 0.0  350.7 380.7 +29.7 +0.3 262.7 283.9 +20.8 +0.4
East translations          late  523.2 570.4 +47.3 -0.1 364.8 395.5 +30.4 +0.3 275.6 297.3 +21.5 +0.2
West request ready         early 487.5 481.9 -6.0  +0.4 339.9 334.1 -6.4  +0.6 253.2 247.8 -5.9  +0.5
========================== ===== ===== ===== ===== ==== ===== ===== ===== ==== ===== ===== ===== ====

Less the explained part, the worst pin of every interface agrees within
1.2 ps in all six models, except the translation ready hold in shift mode at
FF. There the shift model asks 2.8 ps more hold at ``xlt3_ready`` for the same
flat figure. Release 1.1's model does the same, and errs on the safe side.

What changed between release 1.1 and 1.2
----------------------------------------

``make compare-views`` finds no difference in pins, arcs or layers, and the
two SDC files are the same command for command. The models' cell area grows
from 17,982.565 to 17,984.854 um2. Every figure that moved by 0.5 ps or more
at any table point is listed below (largest move in ps, later arrival or
larger requirement positive, both modes unless named):

=============================== ======================== ============ ============ ============ ===============================
Pins                            Figure                   SS           TT           FF           Cause
=============================== ======================== ============ ============ ============ ===============================
``xlt3_pa[31]``                 clock to output          +11.3        +7.2         +4.9         scan enable of the new flop
``xlt3_pa[31]``                 output slew              +0.7         +0.4         +0.3         scan enable of the new flop
``mem_req_compare[29]``, [42]   clock to output          +1.0, -1.4   +0.6, -0.8   +0.4, -0.5   scan enable of the new flop
``xlt2_tag[5]``                 clock to output          -2.7         -1.7         -1.1         reset net moved away
Port 3 returns                  clock to output, late    +0.8         +0.3         +0.2         reset net beside their clock
``rst_n``                       setup, shift mode        +15.5        +15.5        +14.5        reset net to the new gate
Register port outputs           clock to output          -0.9 to +2.9 -0.5 to +2.5 -0.3 to +2.2 read-data rewiring
Register port inputs            setup                    -2.3 to +2.1 -1.5 to +1.4 -1.3 to +1.0 rerouted register nets
Register port inputs            hold                     -1.8 to +2.1 -1.2 to +1.4 -0.8 to +1.1 rerouted register nets
``irq_fault``                   clock to output          +1.1         +0.7         +0.5         rerouted register nets
``rst_axi_n`` to ``axi_bvalid`` combinational, shift     +0.8         +0.5         +0.4         output wire of the new flop
=============================== ======================== ============ ============ ============ ===============================

The register-port moves are the expected cost of the change, whose gates sit
in that block. The largest is at ``axi_rdata[22]``, whose output net gains
0.9 fF of coupling from the rerouted nets ``_019924_`` and ``_019539_``. Two
connections of the ECO cause the rest (figures at SS in function mode):

* The new flop shares the scan enable net of the flop after it in chain 15
  (``net16008``, walker and memory-port slot flops). That wire grows from 56.0 to
  119.3 um and runs beside the output net of ``xlt3_pa[31]`` (2.0 fF more
  coupling). The pin arrives 11.8 ps later, with 354.6 ps of slack left against
  its 470 ps budget. The interface's worst pin stays ``xlt1_valid``.
* The new gate ``eco1_g0`` takes the core reset from ``_046781_``, the BUFx24
  output at the root of the reset tree. That net grows from 240.4 to 249.7 um,
  the slew at the tree buffer ``load_slew16108`` rises from 58 to 80 ps, and
  the worst path from the core reset synchronizer loses 13.3 ps of slack
  (616.2 ps left). In shift mode ``rst_n`` drives the same tree.

The development database of the change (run e02) showed two larger side
effects, which the released ECO was changed to avoid. The +105 ps at
``mem_req_compare[42]`` is gone, since the new flop's scan input now comes
from a walker flop that drives no port. The +44 ps on the core reset paths is
smaller but not gone. The gate now loads the BUFx24's net instead of the
inverter ahead of it, and the shift-mode setup of ``rst_n`` moves by +15.5 ps
instead of +50.3 ps, far inside its 5,000 ps bound. The +11.3 ps at
``xlt3_pa[31]`` is new. The views of release 1.2 replace those of 1.1 without
a change of pins, constraints or budgets.

What stays open
---------------

The request pins of ports 0 and 1 keep the pessimistic model figures that r20
traced to the AO21 behind their request registers. Their largest residuals
are the same in both releases and both modes, and no other interface has a pin
beyond 3 ps:

====== ===== ================= ========
Corner Check Pin               Residual
====== ===== ================= ========
SS     setup ``req1_va[19]``   -11.6
SS     hold  ``req1_asid[0]``  -9.3
TT     setup ``req1_va[19]``   -9.6
TT     hold  ``req1_tag[8]``   -3.3
FF     setup ``req1_va[19]``   -7.0
====== ===== ================= ========

The ECO's scan enable and reset connections cost timing that the change does
not need, because neither choice weighs the wire it adds.

Not read
--------

* The model writer's rule at the 64 request pins, as in r20, and the cause of
  the shift-mode translation ready hold at FF.
* Couplings at TT and FF, and at other pins (``xlt3_pa[5]`` and ``[32]`` arrive
  3.3 and 2.9 ps later at SS).
* The obstructions and the shift-mode reset arcs against the routed block.
  Both were compared between the releases only.
* The ECO's sign-off, which was still running.
