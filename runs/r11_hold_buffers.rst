r11 to r14: hold buffers
========================

Release 1.0 (run r10) carried 5,910 hold buffers, 8.3% of its 71,258 placed
cells. Runs r11 to r14 take the flow's hold repair apart at the released
outline, each from synthesis to the routed ECO. They changed only the flow's
constraints and settings, not the RTL or the SDC of either mode.

Where the buffers came from
---------------------------

The hold slack of every endpoint at FF was listed on r10's layout, once
after the clock tree and before its repair, and once at each later stage.

* ``scan_en`` was timed in the flow with an input delay of 0 from the clock
  pin, while the clock reaches the registers 140 to 260 ps later. Before
  repair, 3,893 of the 17,108 scan enable pins missed hold and 5,916 were
  under the 15 ps margin. Neither mode times these pins, since sign-off holds
  ``scan_en`` by case analysis in both. The flow now gives ``scan_en`` the
  scan inputs' budget from the mean clock arrival, and no scan enable pin is
  under the margin any more.
* The flow's margin was 15 ps after the tree and at global route, and 10 ps
  in the routed ECO, on top of the SDC's 8 ps. Most of that padded ends that
  were never in danger: with a 15 ps margin 2,024 scan inputs were under it
  before repair, with 4 ps only 150.
* Hold repair also pads ends that meet the margin narrowly, unless told not
  to. In r11, global route found 5 ends under the margin and inserted 1,205
  buffers, and the routed ECO of r12 found 4 and inserted 384.
* A BUFx2 delays about 14 ps at FF. The kit's delay cells give 13 to 35 ps
  (HB1xp67 to HB4xp67) at a similar area, but the platform's ``*xp*`` rule
  bars them.

Drift between stages
--------------------

The margin at a stage only has to cover the drift of hold slack until the
next repair. Measured on r10, over the endpoints with less than 30 ps:

================================ ========= ========= ========= ==========
Stage to stage                   Median    1% lost   0.1% lost Worst
================================ ========= ========= ========= ==========
Tree to global route             +0.1 ps   3.4 ps    5.7 ps    11.5 ps
Global route to routed           +0.2 ps   3.8 ps    10.8 ps   15.9 ps
Routed to ECO (extracted)        0.0 ps    0.1 ps    5.3 ps    6.5 ps
Flow to sign-off, worst end      -1.9 ps
================================ ========= ========= ========= ==========

The margin is therefore 4 ps after the tree and at global route, and 2 ps in
the routed ECO, which mends the few ends that drift further. The 8 ps of the
SDC stay the block's own margin.

Scan inputs
-----------

With these margins, 80 of the 15,022 scan inputs were under 4 ps before
repair (r13). Thirteen are the first flops of chains, behind ``scan_in`` with
the input hold budget. The other 67 take QN of the flop before them straight,
1.8 um away (median), and every one of them is clocked from another leaf,
22 to 39 ps after the flop that launches. Chain order and distance are not
the cause, since the chains already join neighbours. A chain ordered by clock
leaf after the tree, or a scan input taken behind the Q-side inverter, would
spare most of them. Neither was built, because the remaining scan-input hold
buffers are about 240 of the design's 65,000 cells. They get delay cells like
every other end.

Runs
----

* r11: ``scan_en`` from the mean arrival, margins 4 ps and 3 ps in the ECO.
* r12: r11 with the delay cells free. Every repair took them, and 4,560
  HB1xp67 became plain repair buffers.
* r13: the delay cells free for hold repair alone, ends that meet the margin
  left alone, ECO margin 2 ps.
* r14: r13 without the delay cells.

The routed and ECO stages of r12 and r13 ended with no router markers, so the
delay cells' pins were reached cleanly. The sign-off's DRC ran on them in the
release run.

Figures of the flow at the final stage (hold at FF, setup at SS, both from the
layout timer; cell counts from ``make cell-breakdown``):

=================== ======== ======== ======== ======== ========
Figure              r10      r11      r12      r13      r14
=================== ======== ======== ======== ======== ========
Placed cells        71,258   69,522   68,680   66,572   67,722
Hold buffers        5,910    3,993    3,707    1,303    2,486
Repair buffers      3,932    3,896    3,574    3,919    3,917
Clock tree cells    350      229      350      229      229
Cells and macros    19,057   18,881   18,709   18,589   18,730
(um2)
Utilization         47.6%    47.1%    46.7%    46.4%    46.8%
Setup, flow         +113.8   +84.1    +46.8    +35.8    +69.8
(ps)
Hold, flow (ps)     +15.2    +4.6     +9.4     +2.2     +2.1
Overflow (edges)    13       17       13       19       15
=================== ======== ======== ======== ======== ========

Die and core stay those of release 1.0 (177.714 x 230.310 um, core 40,053
um2) in all four. Skew, virus power and IR drop were not measured on these
runs. The lower setup slack of r12 and r13 lies on the miss-queue paths of
r10 and carries no delay cell. It moved by up to 78 ps between runs that
differ only in hold repair, which is taken as the spread of the placement.

Decision
--------

r13's settings go forward: ``scan_en`` from the mean clock arrival, margins
of 4 ps and 2 ps, delay cells for hold repair alone, and ends that meet the
margin left alone. The hold buffers fall from 5,910 to 1,303.
