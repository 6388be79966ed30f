r16: outline from the recovered cell area
=========================================

The floorplan sizes the core from the expected placed cell area and the
macros at 48% utilization, 1.3 times as tall as wide. Run r15
(``runs/r15_repair_buffers.rst``) routed 10,773 um2 of standard cells and
taps, against the 11,500 um2 that sized release 1.0's core. At 48% that asks
for a core of 38,544 um2, 172.2 um wide.

The first floorplan at that size stopped: the macro row along the north edge
(four second-level SRAMs, the two walk-cache stacks and the register column)
would have left channels of 15.88 um, under the 16 um in which rows between
two halos still get taps. The row sets the narrowest core, 108.7 um of macros
and four 16 um channels. The floorplan and its check now take the larger of
the width that the area asks for and the width that the row needs, and keep
the height at 1.3 times the width. Run r16 is r15's flow on that outline.

What moved in the floorplan picture: the die is 2.9 um narrower and 3.8 um
lower. The macro row keeps its order and sides, and only its four channels
narrowed, from 16.7 to 16.0 um. The port bands, pin sides, power grid and
bump sites follow the outline by query, and the sign-off's IR sources stayed
at the same 35 strap points (``make check-bump-sources``), because the bumps
and straps are anchored at the lower-left corner and the last row and column
of bumps still lie inside the die.

Figures of the flow at the final stage, and of the sign-off's ``slack``,
``clocks``, ``electrical``, ``power`` and ``ir`` checks run alone on r16's
routed database:

=================== ================== ================== ==================
Figure              r10                r15                r16
=================== ================== ================== ==================
Die (um)            177.714 x 230.310  177.714 x 230.310  174.852 x 226.530
Die area (um2)      40,929             40,929             39,609
Core area (um2)     40,053             40,053             38,747
Placed cells        71,258             63,771             64,976
Hold buffers        5,910              908                1,461
Repair buffers      3,932              1,186              2,043
Cells and macros    19,057             18,508             18,532
(um2)
Utilization         47.6%              46.2%              47.8%
Setup, sign-off     +128.1 ps          not run            +49.4 ps
Hold, sign-off FF   +13.3 ps           not run            +0.3 ps
Skew, sign-off      41.4 ps            not run            65.8 ps
Skew, own check     65.9 ps            not run            83.6 ps (fails)
IR drop, VDD        1.78%              not run            1.70%
Virus power         34.0 mW            33.1 mW            33.2 mW
Overflow (edges)    13                 8                  5
=================== ================== ================== ==================

Two figures stop this run from going forward:

* Hold at FF reads +3.25 ps in the layout timer and +0.3 ps at sign-off. The
  gap is 3.0 ps, against 1.9 ps in r10, so the routed ECO's 2 ps margin
  leaves almost nothing. The margin becomes 5 ps.
* The project's skew check, over every register and macro clock pin at SS,
  reads 83.6 ps against the 80 ps of the specification (registers alone
  70.9 ps). The latest register, ``u_miss_path.u_walk_cache.data_write_data[63]``
  at 320.0 ps, hangs on a level-6 BUFx4 of 88.5 ps; the earliest pin is the
  miss queue's ``payload_low`` read clock at 236.4 ps. The tree builder
  reported 17 ps on placement wires, said that routing may add 24 ps, and
  read the registers 60.1 ps apart by the timer.

The tree stage's setup repair also inserted 1,171 buffers at a slack already
above its aim, where r15's run took the same step back. Setup at sign-off
stays +49.4 ps.
