r10: the hand-off views as an integrator reads them
=====================================================

The views of the release run r10 were read by ``make read-views``
(``scripts/read_views.py``) against the routed DEF and against the flat
block's own port timing in the same run (``make port-timing``, the same SDC
and the flow's final SPEF). The script stops on a missing file, an unread
line or a port that it cannot find, and ``make test-read-views`` shows it
refusing a Liberty file cut off inside a pin.

Abstract
--------

The LEF is 177.714 x 230.310 um, the size of the routed DEF. Its 1,204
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
not in the abstract, since the cluster connects only to M9.

Timing models
-------------

The function-mode models at SS and FF were read at the flat block's port and
clock slews and set beside the flat block's worst path of each interface.
Setup and hold are the requirements at the pin, clock to output the arc's
delay, all in ps. The difference is flat less model, and the explained part is
the sum of the parts below:

SS:

=========================== ======================== ======= ======= ======= ========= ========
Interface                   Check                    Model   Flat    Diff.   Explained Residual
=========================== ======================== ======= ======= ======= ========= ========
North register port         setup                    220.8   236.3   +15.5   +15.9     -0.3
North clock phase enable    setup                    -18.6   -3.0    +15.7   +15.9     -0.2
East memory request ready   setup                    187.0   202.7   +15.6   +15.9     -0.2
East memory responses       setup                    24.9    40.0    +15.1   +15.9     -0.7
West requests               setup                    189.8   205.4   +15.6   +15.9     -0.3
East translation ready      setup                    178.7   194.3   +15.6   +15.9     -0.3
North register port         hold                     129.5   159.7   +30.2   +29.9     +0.3
North clock phase enable    hold                     100.2   130.4   +30.2   +29.9     +0.3
East memory request ready   hold                     117.1   147.3   +30.2   +29.9     +0.3
East memory responses       hold                     110.8   140.9   +30.2   +29.9     +0.3
West requests               hold                     123.2   153.4   +30.2   +29.9     +0.3
East translation ready      hold                     132.3   162.5   +30.2   +29.9     +0.3
North register port         clock to output, late    539.1   588.1   +49.1   +48.9     +0.2
North fault interrupt       clock to output, late    530.4   579.1   +48.7   +48.4     +0.3
East memory requests        clock to output, late    634.5   688.1   +53.6   +53.6     -0.0
East memory response ready  clock to output, late    584.0   635.0   +51.0   +51.1     -0.1
West request ready          clock to output, late    612.4   664.9   +52.5   +52.5     +0.0
West returns                clock to output, late    627.4   680.5   +53.1   +53.2     -0.2
East translations           clock to output, late    515.9   563.9   +48.0   +47.7     +0.3
North register port         clock to output, early   326.6   330.1   +3.5    +2.8      +0.7
North fault interrupt       clock to output, early   374.0   375.1   +1.1    +0.4      +0.7
East memory requests        clock to output, early   330.9   334.1   +3.3    +2.5      +0.7
East memory response ready  clock to output, early   372.4   373.4   +1.0    +0.5      +0.5
West request ready          clock to output, early   438.8   436.9   -1.9    -2.9      +0.9
West returns                clock to output, early   377.7   378.3   +0.6    +0.2      +0.4
East translations           clock to output, early   334.5   337.3   +2.8    +2.4      +0.4
=========================== ======================== ======= ======= ======= ========= ========

FF:

=========================== ======================== ======= ======= ======= ========= ========
Interface                   Check                    Model   Flat    Diff.   Explained Residual
=========================== ======================== ======= ======= ======= ========= ========
North register port         setup                    90.3    117.8   +27.5   +28.1     -0.6
North clock phase enable    setup                    -26.8   0.9     +27.6   +28.1     -0.5
East memory request ready   setup                    83.7    111.3   +27.5   +28.1     -0.6
East memory responses       setup                    -20.9   6.7     +27.6   +28.1     -0.5
West requests               setup                    70.3    97.8    +27.5   +28.1     -0.6
East translation ready      setup                    82.3    109.9   +27.6   +28.1     -0.6
North register port         hold                     92.5    108.9   +16.4   +15.7     +0.7
North clock phase enable    hold                     67.0    83.4    +16.4   +15.7     +0.7
East memory request ready   hold                     82.7    99.2    +16.5   +15.7     +0.7
East memory responses       hold                     86.6    103.1   +16.5   +15.7     +0.8
West requests               hold                     93.1    109.5   +16.4   +15.7     +0.7
East translation ready      hold                     86.7    103.1   +16.4   +15.7     +0.7
North register port         clock to output, late    288.5   311.3   +22.8   +22.2     +0.6
North fault interrupt       clock to output, late    282.2   304.7   +22.5   +21.9     +0.7
East memory requests        clock to output, late    355.6   381.9   +26.2   +25.5     +0.7
East memory response ready  clock to output, late    337.1   362.3   +25.3   +24.6     +0.7
West request ready          clock to output, late    356.2   382.4   +26.2   +25.6     +0.6
West returns                clock to output, late    351.4   377.4   +26.0   +25.3     +0.7
East translations           clock to output, late    300.6   324.0   +23.4   +22.8     +0.6
North register port         clock to output, early   185.5   183.9   -1.6    -2.5      +0.8
North fault interrupt       clock to output, early   205.0   202.3   -2.6    -3.4      +0.8
East memory requests        clock to output, early   187.5   185.8   -1.8    -2.6      +0.8
East memory response ready  clock to output, early   206.9   204.1   -2.8    -3.5      +0.7
West request ready          clock to output, early   244.6   239.9   -4.6    -5.4      +0.8
West returns                clock to output, early   206.0   203.2   -2.8    -3.5      +0.7
East translations           clock to output, early   189.6   187.7   -1.9    -2.7      +0.8
=========================== ======================== ======= ======= ======= ========= ========


Each difference is the sum of three parts that the model leaves to the
integrator, as the integration notes say: the clock port's driver (19 to
22 ps at SS, 7 to 8 ps at FF), the clock uncertainty (35 ps setup, 8 ps
hold) and the 5% derate of the clock-to-output arcs. Less those parts, the
worst pin of every interface agrees within 1 ps. Pin by pin, one check
differs by more than 3 ps: at SS the late clock-to-output of ``xlt0_valid``
reads 7.0 ps later in the model than in the flat block. That difference lies
in the flat figure, and the model is right at that pin (next section).

The xlt0_valid difference at SS
-------------------------------

``make port-timing`` records each output with the arrival of its path of
worst slack. The output delays count from a reference register near the mean
clock arrival, so the slack of an output path includes a reconvergence credit
for the clock tree that the launching register shares with that reference
register. The credit changes from one launching register to the next, and the
path of worst slack need not be the one that arrives last. The model's arc has
no reference register and follows the latest path.

Two paths reach ``xlt0_valid`` within 8 ps of each other, from the port 0 pin
buffer flop ``u_port0.u_pin_buffer.occupied[0]`` and from the core reset
synchronizer ``u_core_reset.second``, which gates every boundary valid. The
port-timing session reads the SPEF before the constraints, and the reference
register then falls on ``u_port0.u_micro_tlb.entry[1][25]``. Its clock leaves
the clock of port 0's pin buffer only after ``clkbuf_4_7__f_clk``, so the port
0 path gets 21.4 ps of credit against 8.9 ps for the reset path, whose launch
branch leaves at ``clkbuf_0_clk``. The reset path therefore has the worst slack
although it arrives 7.7 ps earlier. Figures in ps from ``report_checks -from
... -to xlt0_valid -format full_clock_expanded`` in that session at SS:

==================================== ========= ====== ======== ====== ======
Launch register                      Clock at  Data   Arrival  Credit Slack
                                     its pin
==================================== ========= ====== ======== ====== ======
``u_port0.u_pin_buffer.occupied[0]`` 251.6     261.6  513.2    21.4   388.1
``u_core_reset.second``              248.8     256.8  505.5    8.9    383.3
==================================== ========= ====== ======== ====== ======

The port 0 path at the last buffer that launch and reference share:

::

      38.083  158.518 ^ clkbuf_4_7__f_clk/Y (BUFx16f_ASAP7_75t_L)
              513.211   data arrival time
      31.921 1313.085 ^ clkbuf_4_7__f_clk/Y (BUFx16f_ASAP7_75t_L)
      21.433 1371.355   clock reconvergence pessimism
              388.144   slack (MET)

The model's late arc at ``xlt0_valid``, read at the flat clock slew of
60.3 ps and 3 fF, is 467.6 ps. The port 0 path less the clk driver's 21.9 ps
and the 5% derate is 467.9 ps, so the residual is +0.3 ps, as at the other
translation pins. The same reading against the reset path gives the -7.0 ps
of the tables above.

The other explanations were ruled out:

* The path. ``xlt0_valid`` has the shape of the other three valid outputs:
  an ``occupied[0]`` scan flop clocked straight from a leaf buffer with no
  clock gate, a NOR2 with the reset, inverters and a BUFx3 port buffer
  driving the 3 fF load.
* Clock and data halves. The two flat paths differ by 2.9 ps of clock and
  4.8 ps of data, and the model matches the sum of the later one.
* Parasitics. The model session reads the same ``12_final.spef`` and agrees
  with the latest flat path within 0.3 ps, so neither the SPEF nor an
  extraction of the model writer is involved.
* The clock driver and slew. The driver's 21.9 ps and the 60.3 ps slew at
  ``clk`` are the same for every output and cannot move one pin.
* Other corners and shift mode. At TT and FF the reset path arrives last at
  ``xlt0_valid`` (369.8 against 360.3 ps at TT, 294.3 against 274.4 ps at
  FF), so both choices give the same path. In shift mode the synchronizer is
  bypassed, and the shift model's late arc at ``xlt0_valid`` is within 0.3 ps
  of the latest flat path at SS.

The reference register depends on what is loaded when the constraints are
read. The view session reads them before the SPEF and takes
``u_miss_path.g_walker[1].u_walker.entry[54]``, where both paths get 8.9 ps
of credit and the port 0 path has the worst slack, so the gap does not
appear there.

Fix
~~~

The port timing should record each output with its latest path, and its
earliest for the early side, chosen by arrival among the 50 worst paths to the
pin. Inputs keep the choice by slack. ``scripts/port_timing.tcl`` makes
that choice since this record was written. It was run on the r10 database at
SS, TT and FF, and ``scripts/read_views.py`` read its figures against the same
views.
Only ``xlt0_valid`` at SS takes another path. Residuals in ps (flat less model
less the conventions), over the 520 timed outputs, late and early:

====== ==================== ==================== ==================================
Corner ``xlt0_valid`` late  ``xlt0_valid`` late  Largest pin residual,
       before               after                before and after
====== ==================== ==================== ==================================
SS     -7.0                 +0.3                 -7.0 (``xlt0_valid``) and +2.3
TT     +0.5                 +0.5                 +1.9 and +1.9
FF     +0.7                 +0.7                 +1.7 and +1.7
====== ==================== ==================== ==================================

The interface tables above do not change, because ``xlt3_valid`` is the worst
translation pin either way. A reading of the shift models would also have to
leave out paths that start at a port. In shift mode 20 outputs have their
worst slack on a path from ``rst_n`` or ``rst_axi_n``, which are bounded only
by their 5,000 ps maximum delay, and at 4 of them such a path also arrives
last.

Not read
--------

* ``make read-views`` compares the function-mode models at SS and FF only.
  The TT models were read only with the copy of the port timing above, and
  the shift-mode models only for their clock-to-output arcs at SS.
* The abstract's obstructions were not compared with the routed layers.
