r45: port logic against the port bands
======================================

The floorplan puts the pins of port p in band p, port 0 southmost: the
``reqP_*`` and ``retP_*`` pins on the west edge and the ``xltP_*`` pins on the
east edge (the plan's section "Regions"). The plan expects each port's logic
in its own band. The floorplan picture of the release 2.0 base shows the
ports from the south in the order 0, 1, 3 and 2, so run r45 measured where
each port's logic stands against its pins in both released layouts.

``scripts/port_bands.py`` reads a DEF's ``UNITS``, ``DIEAREA``, ``PINS`` and
``COMPONENTS``. A port's band runs from its lowest to its highest pin on
either edge, widened by half a pin pitch at each end. The cells counted are
the instances named ``u_portP``, which in the flat netlist are the port's
2,407 registers (the combinational cells carry no unit name). Their
positions are cell origins. The script prints one row per port and exits
with 1 when a port's median lies outside its own band.

Released layouts
----------------

Both final DEFs fail. Figures in um.

Release 2.0 base, ``12_final.def`` (SHA-256 ``1adcfc86...``):

==== ========== ========== ========== ===== ==== ===== ===== ====== ======= ========= ======
Port West pins  East pins  Band       Mean  p10  p50   p90   x mean In band Median in Beyond
==== ========== ========== ========== ===== ==== ===== ===== ====== ======= ========= ======
0    1.5-32.5   1.4-32.4   1.1-32.7   35.4  24.0 34.8  46.4  57.7   40.8%   band 1    +2.2
1    33.1-64.1  32.9-64.0  32.7-64.3  59.6  48.6 58.9  72.1  54.3   70.0%   band 1
2    64.7-95.7  64.5-95.6  64.3-95.8  108.7 79.7 115.0 130.4 52.0   30.9%   band 3    +19.2
3    96.3-127.3 96.1-127.2 95.8-127.4 97.8  83.7 99.1  111.0 49.1   59.9%   band 3
==== ========== ========== ========== ===== ==== ===== ===== ====== ======= ========= ======

Release 2.1 compact derivative, ``12_final.def`` (SHA-256 ``584d8c22...``):

==== ========= ========= ========= ==== ==== ==== ===== ====== ======= ========= ======
Port West pins East pins Band      Mean p10  p50  p90   x mean In band Median in Beyond
==== ========= ========= ========= ==== ==== ==== ===== ====== ======= ========= ======
0    1.4-22.5  1.3-22.5  1.1-22.7  29.5 15.4 27.5 47.2  56.9   31.5%   band 1    +4.9
1    23.0-44.1 22.8-44.0 22.6-44.2 25.5 7.8  26.5 41.0  76.5   51.3%   band 1
2    44.6-65.7 44.4-65.6 44.2-65.8 84.3 53.7 81.3 117.8 53.3   30.9%   band 3    +15.5
3    66.1-87.3 66.0-87.2 65.8-87.4 65.9 53.5 64.5 82.3  58.6   39.3%   band 2    -1.3
==== ========= ========= ========= ==== ==== ==== ===== ====== ======= ========= ======

::

    FAIL: logic median outside its own pins' band for port 0, 2
    FAIL: logic median outside its own pins' band for port 0, 2, 3

The picture is right. It colours the same registers by name and the cells
joined to them, and the registers alone give the order 0, 1, 3, 2. The
caption describes the picture correctly. The layout is what is wrong, since
port 2's logic lies over port 3's pins, its median 19.2 um above its own band
in the base. In the derivative port 3's median also falls in band 2, and the
micro-TLBs of ports 0 and 1 have changed places as well (mean y 27.8 and
14.9 um). Port 0 of the base misses its band by 2.2 um only, with 40.8% of
its registers inside it and 10% below 24.0 um.

Where the crossing starts
-------------------------

The base's DEFs after global placement, scan stitching, placement and the
clock tree give the same rows as the final DEF within 0.1 um, and so do the
derivative's after global placement and placement. Global placement sets the
order, and no later stage changes it.

Only the west half of ports 2 and 3 changed places. Mean y of the registers
of each part, in um, in the base:

===================== ============== ============== ================
Part                  Port 2         Port 3         Derivative,
                                                    port 2 / 3
===================== ============== ============== ================
Micro-TLB             121.3          97.2           99.9 / 72.2
Input pipeline        106.8          98.4           83.9 / 68.2
Miss buffer           108.7          87.0           77.8 / 57.6
Output queue          85.5           105.6          57.7 / 52.6
Pin buffer            79.4           109.2          53.0 / 62.9
Response buffer       78.6           106.8          52.8 / 62.0
===================== ============== ============== ================

Cause
-----

The units were compared by their nets in the base's DEF after global
placement, with every unnamed cell given the unit of most of its neighbours,
as the picture script does:

* The scan chains are stitched after global placement, and their scan inputs
  are open during it, so they do not pull.
* Every port has 277 clock gates with 2,167 registers behind them, and they
  stand with their port.
* The register block shares one net with each port.
* The memory port's pins start at 113.3 um on the east edge, inside port 3's
  band (its translation pins reach 127.2 um). Port 3's output stage stays in
  its band beside them, so they do not explain port 2 above port 3.
* The micro-TLBs are alike. Each reaches the 88 bits of the shared fill
  register and the other ports' fill data within two gates.
* The lookup multiplexer in front of the second-level TLB is not alike.
  Synthesis merged ports 3, 1 and 0 in a first ``OA332`` stage and port 2
  with the replay request in the last stage (67 ``OA331`` cells). Port 2's
  miss buffer therefore reaches 72 of the second-level TLB's ``stage2``
  request registers through two gates, against 3, 7 and 1 for ports 0, 1
  and 3. In the base these registers sit at a median y of 118 um, north of
  band 2.

On the same ``4_pdn.def``, global placement in OpenROAD with the flow's
settings (timing driven, density 0.62, four threads) kept every port in its
own band (medians 23.8, 49.8, 82.8 and 114.7 um), but port 2's miss buffer
still stood at 105.9 um, above port 3's at 96.3 um. The same pull is there
in both placers. In the layout tool port 2's micro-TLB and input pipeline
went north with the miss buffer. Against that pull the flow holds each port
only by its 155 pin nets, while each port has about 7,500 cells of its own.
The same trial with the instances in the order that the scan swap leaves
(every scan flop after all other cells) gave the same placement to the
nanometre, so in OpenROAD the order of instances plays no part.

Fix for a new layout
--------------------

Each port's logic is fenced into its own band during global placement, and
the fences are removed before the stage is saved, so that detailed placement
and repair see no region. The fence of port p holds the port's registers and
the cells joined to them (7,450 to 7,533 cells), found by the same vote over
nets of at most 32 pins. OpenROAD keeps every other cell out of a region, so
the fence leaves the east part of each band to the miss path: a box from the
west core edge to the middle of the core and a 10 um strip along the east
edge beside the translation pins.

Each trial read the base's ``4_pdn.def`` with the LEFs as the flow's
``read_physical`` does, the SS libraries and the flow's constraints, and ran
the flow's ``global_placement`` command at four threads in OpenROAD:

============================== ============ ============ ============
Figure                         No fence     Whole band   West half and
                                            fenced       east strip
============================== ============ ============ ============
Median, port 0                 23.8         21.3         21.0
Median, port 1                 49.8         51.4         50.1
Median, port 2                 82.8         83.1         80.0
Median, port 3                 114.7        112.8        109.0
Registers in their own band    75% to 89%   100%         100%
Miss queue, median y           95.2         145.1        93.3
HPWL at the end (um)           371,901      443,747      376,774
Port bands check               PASS         PASS         PASS
============================== ============ ============ ============

With the whole band fenced, the cells outside the fences fill 60.4% of the
free rows left to them, against a target density of 0.62. The miss
queue and the response buffers move under the macro row, and the wire length
grows by 19%. The west-half fence costs 1.3% and leaves the miss queue where
it was, so it is the one held ready for a layout that crosses its ports.

Large-TLB derivative
--------------------

The large-TLB derivative was checked before any fence went into its flow.
Its global placement keeps every port in its own band without one, so its
flow has no fence. ``make large-port-bands`` (the script on the placed DEF)
runs in the derivative's lane of CI and fails the lane if a port leaves its
band, and ``make check-port-bands-case`` shows the script refusing a small
DEF of our own in which ports 2 and 3 have changed places
(``tests/cases/port_bands_crossed.def``). Figures from the release run r53,
in um:

==== ========== ============ ====== ===== ===== ====== ======= =======
Port Band       Global place Placed p10   p90   x mean In band Result
                p50          p50
==== ========== ============ ====== ===== ===== ====== ======= =======
0    1.1-30.6   29.0         28.9   17.6  42.9  76.0   55.8%   band 0
1    30.6-60.1  52.6         52.6   42.1  62.9  73.7   78.9%   band 1
2    60.1-89.6  77.9         78.0   68.8  86.4  70.2   97.0%   band 2
3    89.6-119.1 105.2        105.0  96.7  116.1 71.2   94.6%   band 3
==== ========== ============ ====== ===== ===== ====== ======= =======

The p10, p90, x mean and in-band columns are the placed DEF's. The final
DEF gives the same rows to 0.1 um.

Why the derivative's placement keeps port 2 in its band, where the base's
does not, was not run down. Its lookup multiplexer was not compared with the
base's, and the deeper stretch of rows between port 3's band and the macro
row (about 53 um) may play a part.

Port 0 passes with the least room. Its median stands 1.7 um under the top
of its band and 44% of its registers lie above it, in band 1. A change that
moves it a little would fail the check in CI, which is the intent.

Not checked
-----------

* The trials ran in OpenROAD, not in the layout tool, whose database
  OpenROAD cannot read. Whether the layout tool's global placement honours
  the fences, and what order it gives with them, was not run.
* No trial went past global placement. Slack was not compared: OpenROAD's
  estimate after global placement reads -98 to -110 ns on the unbuffered
  high-fanout nets in the trials that reported it, and its figures during
  timing-driven placement are not the layout tool's. Congestion was not
  measured.
* The compact derivative's layout was not tried with fences, and neither
  released layout was changed: both final DEFs stay as released.
* The script counts registers only. The combinational cells' units come
  from the vote over nets, which the script does not use.
