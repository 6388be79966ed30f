r63 and r64: the test_mode net's slew and the base's utilization
=================================================================

Release 2.3 (runs r61 and r62) left two items open: the compact derivative's
sign-off failed on max slew at SS on five pins of one net, and the base's
final database filled 48.04% of its core against at most 48%. Both come
from the flow, not the RTL, so revision 1.4 stays and only the layout
changes.

The compact derivative's slew (r63)
-----------------------------------

The five pins that sign-off read at up to 350.4 ps hang on net ``_026612_``,
the output of an RVT INVx1 (``_068964_``) that drives four loads, one of them
81 um away. Traced back, its input is driven by a BUFx6f from the
``test_mode`` port. The layout timer reported no violation on it in any
stage, since both modes' constraints hold ``test_mode`` by case analysis
(0 in function mode, 1 in shift mode): the timer propagates the constant,
gives every net behind it no slew, and no repair sees them. Sign-off judges
slew and capacitance on every net, constant or not, and a tester does
switch ``test_mode``.

With the case analysis removed in the layout timer (``test_mode`` has no
input delay, so no path from it is timed), the final databases of release
2.3 read:

=================== ================================================
Product             Pins over a slew or capacitance limit, SS
=================== ================================================
Base                0
Compact derivative  5, ``_026612_``'s driver and loads, 361.9 to 364.0 ps
Large-TLB           0
=================== ================================================

So the cause is in every product's flow, and it bites where a ``test_mode``
net is long. The new routed stage ``11_eco_electrical``
(``flow/eco_electrical.tcl``) runs between each product's last routed stage
and the finish: it frees the ports that the constraints hold in every mode
(``test_case_ports`` in ``flow/config.tcl``), counts the pins over a limit,
and where there are any, repairs the limits for one round on the extracted
wires, routes the touched nets and extracts again; it fails if a pin is
still over. Where there are none, it saves the database as it read it.

On the compact derivative the repair swapped ``_068964_`` from
INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_SL (one resize, no buffer, no router
violation). Its five pins then read 258.8 to 261.9 ps in the layout timer.
``signoff run --only slack,electrical`` on that database (out of the
release's folder) passed slew in both modes at every corner, the worst pin
anywhere being a hold buffer's output at 299 ps at SS, and failed only the
two rows of ``tb/pending`` with "nothing fails under the pending row", so
they were removed. Setup +80.6 ps and hold +6.6 ps are the same as in r62.

On the base and the large-TLB derivative the stage found no pin over a
limit. The large-TLB derivative's final DEF equals its committed checksum
``7013a733...`` after the change, so its r62 sign-off stands for the same
DEF.

The base's utilization (r63)
----------------------------

Run r54's record traced the 15.4 um2 over 48% to the revision 1.4 repair
(about 55 um2) and to hold buffering at the macros' inputs. The base at
1 GHz had +41.7 ps of setup in the layout timer after the routed ECO, and
its routed repair never gave slack back for area. The router's routed
repair has a recovery pass for the first round, which gives setup slack
above the round's setup aim back for area. We ran the base's routed ECO
with it at three aims, each from synthesis in a folder of its own at 8
threads (the stages before the ECO are the same):

=========================== ============ =========== ================== ============
Routed ECO                  Area, um2    Utilization Setup, 1 GHz (SS)  Hold (FF)
=========================== ============ =========== ================== ============
r60, no recovery            18,614       48.04%      +41.7 ps           +10.1 ps
Recovery, aim 5 ps          18,529       not run     +7.6 ps            +10.2 ps
Recovery, aim 20 ps         18,527       not run     +21.2 ps           +10.2 ps
Recovery, aim 30 ps         18,529       47.82%      +34.2 ps           +10.2 ps
=========================== ============ =========== ================== ============

Setup and hold are the layout timer's on the final database. The area is
taken by the first rounds whatever the aim, so the highest aim that was
tried keeps the most slack: 30 ps, 3% of the 1 GHz period. The base's
routed ECO now recovers with that aim (``eco_recover_area`` and
``eco_recover_margin``); the derivatives keep their windows, which are
two-sided and were sized from their unrecovered areas, and turn it off.

Products (r64)
--------------

``make finish views compact-build large-build`` at ``7b5d9f9``, 8 threads:

================== ============ ============ ============ ==================== =================
Product            Utilization  Window       Placed cells Setup, hold (layout) DEF
================== ============ ============ ============ ==================== =================
Base, 1 GHz        47.82%       at most 48%  65,746       +34.2, +10.2 ps      ``5e1dfab0``
Compact, 850 MHz   60.00%       59.5 to 60.5 not read     +71.6, +10.1 ps      ``5fe50325``
Large-TLB, 850 MHz 47.67%       47.5 to 48.5 66,028       +41.7, +10.0 ps      ``7013a733``
================== ============ ============ ============ ==================== =================

The base's floorplan check passes every item. Its own checks pass: scan
shift through 16 chains of 939 flops, both reset checks, skew 62.1 ps on
``clk``, 941 SLVT cells of 65,746 (1.4%; LVT 7,545 against 8,038 before the
recovery) and registered outputs. ``signoff run --only slack,electrical`` on
the 1 GHz grade passed, setup +51.8 ps (r62: +58.6 ps) and hold +6.9 ps.
Both IR source lists match the new DEFs.

The release run's figures are in ``runs/r65_release.rst``.
