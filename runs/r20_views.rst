r20: the hand-off views as an integrator reads them
=====================================================

The views of the release run r20 were read by ``make timing-paths port-timing
read-views`` on the run's final database, as for release 1.0
(``runs/r10_views.rst``). The reading ran on the build of run r19, whose
routed DEF and views r20 repeated byte for byte from the same RTL and flow. The abstract is compared with the routed DEF, and
the function-mode models at SS and FF with the flat block's own port timing
from the same SDC and the flow's final SPEF. The tables below are that
reading's output. The figures in the later sections come from
``report_checks`` and ``write_timing_model`` in the project's own sessions
on the same database, set up as ``make port-timing`` or as the view session
sets them up, and from OpenSTA on the routed netlist and SPEF. Each section
says which.

Abstract
--------

The LEF is 174.852 x 226.530 um, the size of the routed DEF. Its 1,204
signal pins all stand at the layer and place of the routed DEF:

=============================== ====== ===== ====== =====
Interface                       Dir    Pins  Side   Layer
=============================== ====== ===== ====== =====
West requests                   in     316   west   M4
West request ready              out    4     west   M4
West returns                    out    64    west   M4
East translations               out    232   east   M4
East translation ready          in     4     east   M4
East memory requests            out    177   east   M4
East memory request ready       in     1     east   M4
East memory responses           in     260   east   M4
East memory response ready      out    1     east   M4
North register port             in     65    north  M5
North register port             out    41    north  M5
North fault interrupt           out    1     north  M5
North clock phase enable        in     1     north  M5
South clock and resets          in     3     south  M5
South test                      in     18    south  M5
South test                      out    16    south  M5
=============================== ====== ===== ====== =====

The power pins are the M9 straps: 17 of VDD (centres 7.5 to 167.5 um) and
18 of VSS (2.5 to 172.5 um), each 2 um wide at a 10 um pitch. The M8 mesh is
not in the abstract.

Timing models
-------------

The models were read at the flat block's port and clock slews and set beside
the flat block's worst pin of each interface, as in release 1.0. Figures in
ps:

SS:

=========================== ======================== ======= ======= ======= ========= ========
Interface                   Check                    Model   Flat    Diff.   Explained Residual
=========================== ======================== ======= ======= ======= ========= ========
North register port         setup                    104.6   120.8   +16.2   +16.6     -0.3
North clock phase enable    setup                    -21.0   -5.6    +15.5   +16.6     -1.1
East memory request ready   setup                    256.8   273.1   +16.3   +16.6     -0.3
East memory responses       setup                    14.1    30.5    +16.4   +16.6     -0.2
West requests               setup                    166.2   182.6   +16.4   +16.6     -0.2
East translation ready      setup                    296.3   312.7   +16.4   +16.6     -0.2
North register port         hold                     143.9   173.3   +29.4   +29.2     +0.2
North clock phase enable    hold                     70.8    99.4    +28.6   +29.2     -0.5
East memory request ready   hold                     136.3   165.7   +29.4   +29.2     +0.2
East memory responses       hold                     138.6   167.9   +29.3   +29.2     +0.2
West requests               hold                     153.3   182.8   +29.4   +29.2     +0.3
East translation ready      hold                     124.2   153.6   +29.4   +29.2     +0.2
North register port         clock to output, late    617.3   669.5   +52.2   +52.0     +0.2
North fault interrupt       clock to output, late    586.9   637.5   +50.6   +50.5     +0.1
East memory requests        clock to output, late    638.3   691.1   +52.8   +53.1     -0.2
East memory response ready  clock to output, late    594.3   645.1   +50.9   +50.9     -0.0
West request ready          clock to output, late    628.7   681.7   +52.9   +52.6     +0.3
West returns                clock to output, late    645.1   698.2   +53.1   +53.4     -0.3
East translations           clock to output, late    595.4   646.0   +50.7   +50.9     -0.3
North register port         clock to output, early   376.7   376.9   +0.2    -0.4      +0.6
North fault interrupt       clock to output, early   429.2   426.8   -2.4    -3.1      +0.7
East memory requests        clock to output, early   347.3   349.0   +1.7    +1.0      +0.6
East memory response ready  clock to output, early   411.0   409.5   -1.5    -2.1      +0.6
West request ready          clock to output, early   462.7   458.4   -4.3    -4.7      +0.4
West returns                clock to output, early   387.1   386.6   -0.5    -0.9      +0.4
East translations           clock to output, early   378.4   378.4   -0.1    -0.5      +0.4
=========================== ======================== ======= ======= ======= ========= ========

FF:

=========================== ======================== ======= ======= ======= ========= ========
Interface                   Check                    Model   Flat    Diff.   Explained Residual
=========================== ======================== ======= ======= ======= ========= ========
North register port         setup                    30.8    58.5    +27.7   +28.2     -0.5
North clock phase enable    setup                    -11.8   15.6    +27.4   +28.2     -0.8
East memory request ready   setup                    125.7   153.4   +27.7   +28.2     -0.5
East memory responses       setup                    -26.4   1.4     +27.8   +28.2     -0.4
West requests               setup                    64.7    92.4    +27.7   +28.2     -0.5
East translation ready      setup                    148.7   176.5   +27.8   +28.2     -0.4
North register port         hold                     103.2   119.4   +16.2   +15.7     +0.5
North clock phase enable    hold                     42.6    58.5    +15.9   +15.7     +0.3
East memory request ready   hold                     94.6    110.8   +16.2   +15.7     +0.5
East memory responses       hold                     98.2    114.4   +16.2   +15.7     +0.5
West requests               hold                     99.4    115.2   +15.8   +15.7     +0.1
East translation ready      hold                     84.6    100.8   +16.2   +15.7     +0.5
North register port         clock to output, late    325.7   350.0   +24.3   +24.0     +0.3
North fault interrupt       clock to output, late    312.8   336.3   +23.6   +23.3     +0.3
East memory requests        clock to output, late    353.7   379.5   +25.8   +25.4     +0.4
East memory response ready  clock to output, late    332.0   356.8   +24.8   +24.3     +0.5
West request ready          clock to output, late    342.7   367.6   +25.0   +24.8     +0.2
West returns                clock to output, late    365.5   391.8   +26.3   +26.0     +0.4
East translations           clock to output, late    332.9   357.3   +24.5   +24.3     +0.1
North register port         clock to output, early   212.7   209.4   -3.2    -3.9      +0.6
North fault interrupt       clock to output, early   233.2   228.9   -4.3    -4.9      +0.6
East memory requests        clock to output, early   194.8   192.4   -2.4    -3.0      +0.6
East memory response ready  clock to output, early   221.0   217.3   -3.6    -4.3      +0.7
West request ready          clock to output, early   253.1   247.7   -5.4    -5.9      +0.5
West returns                clock to output, early   211.8   208.5   -3.3    -3.8      +0.5
East translations           clock to output, early   208.4   205.3   -3.1    -3.7      +0.5
=========================== ======================== ======= ======= ======= ========= ========

The explained part is what the models leave to the integrator: the clock
port's driver (18.4 ps early and 21.2 ps late at SS, 6.8 and 7.7 ps at FF),
the clock uncertainty (35 ps setup, 8 ps hold) and the 5% derate of the
clock-to-output arcs. Less those parts, the worst pin of every interface
agrees within 1.1 ps. The reading also lists three input checks whose own
worst pin is further off:

* SS, west requests, setup: -11.6 ps at ``req1_va[19]``
* SS, west requests, hold: -9.3 ps at ``req1_asid[0]``
* FF, west requests, setup: -7.0 ps at ``req1_va[19]``

The request pins of ports 0 and 1
---------------------------------

The reading's arithmetic was applied to every timed pin instead of to the
worst of each interface. Each of the 520 outputs and 579 of the 643 inputs
agrees within 1.1 ps at both corners. The other 64 inputs are request pins of
ports 0 and 1 (31 of port 0 and 33 of port 1), and the model asks more of
every one of them than the flat block does:

====== ====== ========================== ================
Corner Check  Residual at the 64 pins    Pins over 3 ps
====== ====== ========================== ================
SS     setup  -3.5 to -11.6              64
SS     hold   -0.1 to -9.3               6
FF     setup  -2.0 to -7.0               50
FF     hold   +0.4 to -1.3               0
====== ====== ========================== ================

These 64 pins share one structure. Their request registers
(``u_port0.lookup_request`` and ``u_port1.lookup_request``) sit behind clock
gates and keep their own enable multiplexer, which synthesis built as an AO32
followed by an AO21. D takes the input when the load enable is high and keeps
the register's output Q when it is low, and the AO21 adds the consensus term
of that multiplexer, Q and the input together. The input therefore reaches D
twice, through AO32 B2 and AO21 B, and directly on AO21 A2. At ``req1_va[19]``
(``12_final.v``, lines joined):

::

   AO32x1_ASAP7_75t_R _093106_ (.A1(net15451), .A2(_023816_), .A3(_023816_), .B1(net15506), .B2(net13767), .Y(_050409_));
   AO21x1_ASAP7_75t_R _093107_ (.A1(_023816_), .A2(net13767), .B(_050409_), .Y(_050410_));

The worst flat paths of the 64 pins, rising and falling, all pass an AO21x1
before the register or its hold buffer, and those of the other west request
pins pass none. Every other west request pin, behind a clock gate or not,
agrees within 0.5 ps.

The reading compares the flat path of worst slack with the model's worse data
edge. Taken edge by edge, the difference sits on one edge of each pin. Flat
figures less the conventions, from ``report_checks -rise_from`` and
``-fall_from`` in a session set up as ``make port-timing``, and the model at
the same slews, in ps:

================ ====== ===== ==== ====== ====== ========
Pin              Corner Check Edge Flat   Model  Residual
================ ====== ===== ==== ====== ====== ========
``req1_va[19]``  SS     setup rise 21.0   24.8   -3.8
``req1_va[19]``  SS     setup fall 19.3   32.6   -13.4
``req1_va[19]``  SS     hold  rise 86.8   104.5  -17.6
``req1_va[19]``  SS     hold  fall 121.8  121.9  -0.1
``req1_asid[0]`` SS     hold  rise 109.7  119.0  -9.3
``req1_asid[0]`` SS     hold  fall 109.7  109.8  -0.1
``req1_va[19]``  FF     setup rise -18.0  -16.0  -2.0
``req1_va[19]``  FF     setup fall -12.1  -5.2   -7.0
================ ====== ===== ==== ====== ====== ========

Over the 64 pins the largest edge figures are -13.4 ps of setup and -17.6 ps
of hold at SS, and -7.0 and -8.0 ps at FF. The hold of ``req1_va[19]`` does
not show in the reading, because its falling edge sets both the flat and the
model figure.

Not the reference register
~~~~~~~~~~~~~~~~~~~~~~~~~~

Input delays count from the clock pin of a reference register near the mean
clock arrival, but the paths from the west request pins get no reconvergence
credit against it. The line reads 0.000 ps on the rising and falling setup and hold path of every
west request pin at SS and FF. The reference registers differ by session
(``u_port2.u_pin_buffer.slot[76]`` in the SS port-timing session,
``u_port2.u_micro_tlb.entry[7][56]`` at FF, ``u_port3.result_ppn[0]`` in the
view session), which only moves the arrival at the pin, and the flat figure
takes that arrival out. Each of the three pins also reaches a single register
(at SS, ``find_timing_paths`` with 50 paths to each endpoint returns only
``u_port1.lookup_request[49]`` and ``[14]``). Choosing the flat path by
arrival or by requirement instead of slack gives the same figures, so
``scripts/port_timing.tcl`` stays as it is. The SS setup path of the falling
edge at ``req1_va[19]``:

::

           43.257    1.422  244.488 ^ u_port2.u_pin_buffer.slot[76]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                   560.000  804.488 v input external delay
   0.394    9.906    1.337  805.825 v req1_va[19] (in)
   6.697  113.564   77.061  882.886 v input13767/Y (HB1xp67_ASAP7_75t_R)
   0.574   19.614   78.054  960.940 v _093106_/Y (AO32x1_ASAP7_75t_R)
   0.660   18.299   36.157  997.097 v _093107_/Y (AO21x1_ASAP7_75t_R)
           18.299    0.046  997.143 v u_port1.lookup_request[49]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
   5.504   37.911   36.399 1382.186 ^ clockgate$_690/GCLK (ICGx2_ASAP7_75t_L)
           37.943    0.606 1382.793 ^ u_port1.lookup_request[49]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                   -35.000 1347.793   clock uncertainty
                     0.000 1347.793   clock reconvergence pessimism
                   -16.293 1331.500   library setup time

The model against its own session
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SS model was written again in a session set up as the view session (SDC
without driving cells, SPEF read after the constraints), and the same pins
were timed in that session with ``report_checks``, at zero slew on the ports
and on ``clk``. The rewritten model is identical to the delivered one, and
so are models written in the port-timing order and with the driving cells
kept. In the model's own terms (from the ``clk`` pin, no uncertainty,
derated), in ps:

================ ===== ==== =========== ====== ===========
Pin              Check Edge Session STA Model  OpenSTA STA
================ ===== ==== =========== ====== ===========
``req1_va[19]``  setup fall 26.6        39.9   26.7
``req1_va[19]``  hold  rise 77.9        95.8   78.1
``req1_asid[0]`` hold  rise 101.1       110.7  101.3
``req2_va[15]``  setup rise -47.1       -47.1  -47.5
================ ===== ==== =========== ====== ===========

OpenSTA, reading the routed netlist, the same SDC and the same SPEF, agrees
with the session's own timing within 0.4 ps at these pins. Its own model of
that session leaves the derates out, and agrees with the session's timing
without derates within 0.4 ps at all twelve checks of these three pins (61.3
against 61.1 ps at the ``req1_va[19]`` hold rise, 8.4 against 8.3 ps at its
setup fall). The flat figures are therefore right, and the layout tool's model
is off by 9.6 to 17.9 ps on one data edge of these pins. The model always asks
for more setup or more hold than the block needs, so it stays safe to
integrate with. It costs the cluster up to 13.4 ps of setup and 17.6 ps of
hold budget at these pins at SS.

These explanations were ruled out:

* The reference register and the choice of path, as above.
* The session. The model does not change with the order of SDC and SPEF or
  with the driving cells.
* Derates. With both derates set to 1.0 in the model session, the model
  still differs from that session's timing by +12.6 ps at the setup fall and +18.8 ps at the hold rise
  of ``req1_va[19]``.
* Slews and the clock driver. The difference appears at zero slew in a
  session without drivers.
* The clock gate. Inputs whose registers sit behind a gate but have a plain
  AO32 multiplexer agree within 0.5 ps.
* One arc. With AO21 A2 to Y disabled in the model session, the remaining
  route still differs by +3.4 ps at the setup fall and +8.8 ps at the hold
  rise of ``req1_va[19]``. With B to Y disabled, by +10.9 and +17.1 ps.
  Disabling A1 to Y (the register's own output) changes nothing there.

The views are kept as written. The integration notes should name the 64
pins and their extra margin, since they still give release 1.0's figure of
2.3 ps for every pin. Writing the views with OpenSTA would remove the
difference, but also the derates that the models' setup and hold checks
include today, so that route was not taken.

Not read
--------

* The rule inside the model writer. With either route of the AO21 taken away
  the other still differs, and with both the setup differs more than with
  either alone.
* The model session's own timing and OpenSTA were compared at SS only, and
  at ``req1_va[19]``, ``req1_asid[0]`` and ``req2_va[15]`` only. The FF
  figures rest on the reading and the flat timing edge by edge.
* ``make read-views`` compares the function-mode models at SS and FF only.
  The TT and shift-mode models were not read.
* The abstract's obstructions were not compared with the routed layers.
