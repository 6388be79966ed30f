RTL freeze
==========

The RTL is frozen at commit ``07b38d3`` (the direct walk start from the miss
queue and the five-entry miss buffer). Later RTL changes need a reason from a
report, a review or a failing test. The bench, the flow and the sign-off
configuration moved after it, and run r06 is the full build of that RTL.

Routed area and outline
-----------------------

The final sign-off (run r06) measured these figures:

============================ ======================
Figure                       Value
============================ ======================
Standard-cell area, routed   11,155 um2
Macro area                   7,735 um2
Core                         175.554 x 228.150 um
Core area                    40,053 um2
Die                          177.714 x 230.310 um
Die area                     40,929 um2
Utilization                  47.6%
Placed cells                 71,735
============================ ======================

The core follows the plan's rule: (11,500 + 7,735) / 0.48 = 40,073 um2 at a
height of 1.3 times the width, with the expected placed area taken from the
placements before r04 (the routed area came out at 11,155 um2). The die adds
the ring of rows that the floorplan leaves outside the core. The outline joins
the specification's limits from here, with the die area of 40,929 um2 as its
goal.

Sign-off at the freeze
----------------------

Run r06 ended::

    SIGNOFF PASS spindletree_mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +77.0 ps at SS, hold +9.4 ps at FF, skew 35.1 ps, IR drop 1.78%
on VDD and 1.05% on VSS, 26 of 30 and 16 of 20 mutants caught, and 99.8% of
lines and 99.1% of branches covered.

Change after the freeze
-----------------------

The cycle model, brought to the pipeline as built (review finding R3-3), met
a request retried without a second-level lookup. During a sweep a lookup
passes the pipeline without reading the SRAM and takes a miss-queue entry to
be looked up again later. When the queue had filled meanwhile, the RTL
answered such a miss with retry, while the interface specification says that
misses wait in the port during a sweep and that retry follows only a lookup
that misses. After a command by ASID or by page, a request whose page stayed
in the second-level TLB was retried.

Commit ``ce3624c`` changes three files of the miss path. During a sweep the
arbiter admits a port's miss only while four miss-queue entries are free and
the port's order window has room for four numbers, because up to three
lookups ahead of it in the pipeline may take an entry first. Otherwise the
miss waits in the port, whose request ready falls. Replays are not affected.
The bench case ``sweep_full_queue_retry`` (invalidate run) fails on the RTL of
``07b38d3`` and passes on the changed RTL, and the cycle model checks the rule.

========================= ============== ==============
Figure                    ``07b38d3``    ``ce3624c``
========================= ============== ==============
Cells at synthesis        59,477         59,817
Placed cells              71,735         71,258
Flow setup slack, SS      +63.3 ps       +113.8 ps
Flow hold slack, FF       +13 ps         +15.2 ps
========================= ============== ==============

The outline is unchanged, and the RTL is frozen again at ``ce3624c``.
