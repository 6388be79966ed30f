r26 to r35: closing the revision 1.3 RTL at 1 GHz
==================================================

Runs r26 to r35 took the revision 1.3 RTL, with release 1.3's outline, macro
row, pins, spares and flow, through the layout at the 1 GHz grade's
constraints (``constraints/func_1ghz.sdc``: ``clk`` at 1,000 ps, ``axi_clk``
at 2,000 ps, the same uncertainty, derates and port budgets). Scan flops,
clock gates, OCV derates and uncertainty were in from the first trial. Each
run started from synthesis. The figures are the layout tool's own, at SS for
setup and FF for hold, and the cells are the placed standard cells that the
own Vt check counts (the sign-off's ``placed_cells``).

First placed trial (r26)
------------------------

Synthesis at 1,000 ps gave 59,267 cells, 218 more than at 1,176 ps, and
estimated the clock met with 0 ps to spare. Before any timing repair the
placed design read -150.8 ps and -233.7 ns of total negative slack over 6,055
endpoints. ``make endpoint-groups`` (``scripts/endpoint_groups.tcl``) grouped them by the unit where the
worst path of each endpoint starts and ends (the largest groups)::

    endpoints  worst_ps  from                      to
    1613          -74.3  port:scan_en              u_miss_path (walkers)
     652          -96.4  port:scan_en              u_port*.u_micro_tlb
     614          -84.1  port:scan_en              u_miss_path.u_memory_port
     401         -105.2  port:xlt                  u_port*.u_pin_buffer
     319         -150.8  port:scan_en              u_miss_path.u_l2_tlb
     190         -114.4  u_miss_path.u_miss_queue  u_port*.u_miss_buffer
     151         -140.0  u_miss_path.u_miss_queue  u_miss_path.u_miss_queue
      48         -124.3  u_port*.u_micro_tlb       u_port*.u_micro_tlb
      29         -117.5  u_miss_path.u_l2_tlb      u_registers (counters)
       6         -111.1  u_miss_path (walkers)     u_miss_path.u_l2_tlb

Of the 6,055 endpoints, 4,892 were scan enable pins. The flow times
``scan_en`` free so that repair sees the shift paths, and gave it the scan
inputs' 560 ps budget against the function clock. ``scan_en`` is held low in
function mode, and its only setup check is in shift mode at 10 ns with 3 ns
outside, so that budget made false work at 1 GHz: repair after the tree
inserted 5,226 buffers, and the design reached 18,809 um2 (48.5%, over the
48% limit) after the tree. The flow now gives ``scan_en`` a late arrival of
0 and keeps its early arrival.

Second placed trial (r27)
-------------------------

With that change alone, the placed design before repair read -132.2 ps over
600 endpoints (``scan_en`` none)::

    endpoints  worst_ps  from                      to
     219          -78.9  port:xlt                  u_port*.u_pin_buffer
     156          -77.0  u_miss_path.u_miss_queue  u_port*.u_miss_buffer
      37          -33.1  u_miss_path.u_miss_queue  u_miss_path.u_l2_tlb
      35         -132.2  u_miss_path.u_miss_queue  u_miss_path.u_miss_queue (payload macro address)
      35          -54.6  u_miss_path (walkers)     u_miss_path.u_miss_queue
      23          -54.9  u_port*.u_micro_tlb       u_port*.u_micro_tlb (fill to LRU)
      22         -119.2  u_miss_path.u_l2_tlb      u_registers (count_walks)
      13          -71.4  u_miss_path.u_l2_tlb      u_miss_path.u_miss_queue
      11         -111.5  u_miss_path.u_miss_queue  u_miss_path.u_fault_buffer
       8          -96.8  u_miss_path (walkers)     u_miss_path.u_l2_tlb (SRAM address)

The flow's repair after the tree closed every one of them: after global
route no endpoint failed, and setup read +35.1 ps with 5 overflow edges.
Port slack by interface on the placed designs of r26 and r27 before repair,
and on r27 after global route:

================== ============ ============ =============
Interface (ps)     r26 placed   r27 placed   r27 global route
================== ============ ============ =============
``req*`` in        +50.6        +40.5        +42.8
``xlt*_ready``     -105.2       -78.9        +56.7
``mem_*`` in       +76.2        +57.4        +70.1
``axi_*`` in       +609.5       +585.9       +512.5
``clk_axi_en``     +292.5       +328.8       +162.8
west outputs       -101.9       +101.6       +27.2
``xlt*`` outputs   +32.5        +60.6        +11.6
``mem_*`` outputs  +18.7        +115.7       +30.2
``axi_*``, irq     +523.5       +479.6       +492.5
================== ============ ============ =============

The worst output paths start at the core reset synchronizer and pass the
reset gate before the 20 reset-gated outputs; before repair, r26 read
``ret3_valid`` at -101.9 ps on that path. The routed r27 read +45.7 ps
setup and +5.3 ps hold in the layout tool. A sign-off run of ``slack``,
``electrical``, ``clocks``, ``corners`` and ``parasitics`` on the grade's
configuration passed its slack and corner items: setup +48.5 ps at SS and
hold +2.4 ps at FF, from ``u_registers.read_data[30]`` to
``u_registers.rvalid_q/SI``, 2.9 ps under the layout tool's figure.

No RTL change
-------------

The plan expected RTL fixes for the counters, the walker-to-memory-port
path and the two ready inputs, and a micro-TLB compare closed by Vt, sizing
and placement. Every group above, those included, closed in the flow's repair
with no new edge and no added flop, so no RTL change was made. The micro-TLB
hit stays at 4 edges and the second-level hit at 9, and the RTL is revision
1.3 as folded. The area headroom under 48% (about 116 um2 over release 1.3's
47.7%) went to no RTL fix.

Cell count
----------

The routed hold margin was raised from 5 to 10 ps (run r28), so that
sign-off, which read release 1.3's worst hold end 4.2 ps lower than the
layout tool, still sees the flow's 5 ps. That took the placed cells to
66,183, over the 66,000 goal. The count against release 1.3's 64,687 came
from the setup repair: release 1.3's repair sized and swapped Vt only, while
at 1 GHz it left 1,677 timing buffers in r27's netlist, 262 of them on the
write data of the second-level TLB macros. Runs r29 to r35 kept r28's routed
hold margin and changed only the setup repair, with its 20 ps margin unless
the table says otherwise:

=== ============================================== ===== ===== ====== ====== ======= ====
Run Setup repair                                   Setup Hold  Area   Cells  Buffers SLVT
                                                   (ps)  (ps)  (um2)         added
=== ============================================== ===== ===== ====== ====== ======= ====
r27 margin 20, all moves; routed hold margin 5     +45.7 +5.3  18,487 65,942 1,677   2.4%
r28 as r27, routed hold margin 10                  +20.9 +10.0 18,505 66,183 n/k     2.4%
r29 margin 10                                      +25.6 +10.1 18,512 66,144 1,533   3.3%
r30 margin 0                                       +31.9 +10.1 18,521 66,273 1,445   3.7%
r31 the tool's option to skip buffering            +33.5 +10.1 18,496 66,067 1,623   2.0%
r32 sizing, Vt swaps and rebuilt logic only        +43.6 +10.1 18,495 64,711 0       3.1%
r33 steps that change a few cells at a time        +6.2  +10.1 18,420 64,766 1       5.7%
r34 as r32, SLVT held back for a second pass       +47.8 +10.1 18,526 64,717 0       1.1%
r35 as r34, synthesis without SLVT                 +32.8 +10.1 18,557 65,053 0       1.3%
=== ============================================== ===== ===== ====== ====== ======= ====

Setup, hold and area are the routed ECO stage's; buffers added are the setup
repair's timing buffers in the final netlist (r28's build was replaced before
they were counted, n/k). In r31 the option that should stop the buffering step did not stop it.
In r33 the repair stopped at -197 ps after the tree and the routed ECO
recovered only to +6.2 ps, so it was not taken further. Synthesis without
SLVT (r35) left more to repair and cost 336 cells and 15 ps.

Decision
--------

Before detailed routing r34 read +16.2 ps after the tree and +37.7 ps after
global route, so the second trial was within 5% of the period at SS before
routing started. The placed database before any repair still reads r27's
-132.2 ps, since placement is unchanged and repair starts after the tree.

The flow takes r34's setup repair: after the tree and at global route it
sizes cells, swaps their threshold voltage and rebuilds cones of logic, and
adds no timing buffers, first with SLVT barred and then, for the ends that
are left, with SLVT allowed. Against r28 it saves 1,466 cells and gains
27 ps of setup, and its SLVT share (1.1%) is below release 1.3's 2.3%. The
routed hold margin of 10 ps stays. Run r36 is r34's flow on the main tree,
and the release is built from it.
