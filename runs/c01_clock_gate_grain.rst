c01 and c02: clock-gate grain
=============================

Synthesis turns register enables into clock gates (ICGx1) where a gate serves
at least four bits. Release 1.0 had 2,086 gates. They clocked 12,104 of the
15,026 flops, 5.8 a gate; 1,817 flops with an enable kept a multiplexer, and
1,105 have no enable. A coarser grain gives fewer gates and a smaller tree
behind them, but every register left without a gate keeps its enable
multiplexer and clocks every cycle.

Runs c01 (at least 8 bits a gate) and c02 (16) are release 1.0's flow and
outline with only the grain changed, each measured with the sign-off's power
check alone on its routed database. The release's own database, measured the
same way, reads 34.0 mW.

==================================== ============ ============ ============
Figure                               r10 (4)      c01 (8)      c02 (16)
==================================== ============ ============ ============
Clock gates                          2,086        1,583        770
Flops behind a gate                  12,104       12,256       11,506
Enable flops clocked every cycle     1,817        1,665        2,415
Standard cells at synthesis          59,817       59,310       59,100
Cell area at synthesis (um2)         16,510       16,373       16,231
Placed cells, final                  71,258       71,741       71,117
Setup, flow (ps)                     +113.8       +95.6        +67.5
Hold, flow (ps)                      +15.2        +11.7        +10.2
Skew, own check (ps)                 65.9         60.2         74.2
Virus power (mW)                     34.0         32.9         32.2
Clock, sequential, combinational     6.59, 6.23,  5.46, 6.22,  4.29, 6.76,
power (mW)                           5.14         5.13         5.09
==================================== ============ ============ ============

At both coarser grains the clock power falls by more than the flops that now
clock every cycle add. At 8 bits synthesis groups the enables differently and
gates 152 flops more with 503 gates fewer. At 16 bits 598 more flops clock
every cycle, and their multiplexers add about 600 cells to the logic. The
final counts of c01 and c02 move with the hold buffers of release 1.0's flow,
so they say little about the grain.

Run r17 then took the grain of 8 bits through the recovered flow at the new
outline (r16's settings):

==================================== ============ ============
Figure                               r16 (4)      r17 (8)
==================================== ============ ============
Clock gates                          2,086        1,583
Placed cells, final                  64,976       63,808
Hold buffers                         1,461        1,132
Repair buffers                       2,043        1,394
Cells and macros (um2)               18,532       18,419
Setup, flow (ps)                     +41.1        +46.7
Hold, flow (ps)                      +3.3         +2.3
Skew, own check (ps)                 83.6         71.3
Overflow (edges)                     5            24
==================================== ============ ============

Decision
--------

The grain of 8 bits is taken. It saves 503 gates and 1.2 mW of virus power
at the same timing, and its skew stayed inside the limit. The grain of 16 bits
saves another 0.7 mW, but its gates hold long enable cones, its skew comes
within 6 ps of the 80 ps limit, and it adds about 600 multiplexers to the
logic. The overflow of r17 is that of the router's first pass, one track on
each edge with free tracks on other layers, and its routed ECO ended with no
router markers.
