r54 to r60: the revision 1.4 RTL laid out
==========================================

Revision 1.4 mends four faults of the revision 1.3 RTL that the three
products share, and shift mode now times ``scan_en``. We laid out all three
products again from synthesis. Runs r54 to r59 decided the micro-TLB's fill
rule and one flow change; r60 built the three products that release 2.3
ships. Figures of the layout tool are at SS for setup and FF for hold, the
base at 1 GHz and the derivatives at 850 MHz. Area is standard cells plus
macros, as the floorplan check counts it, in a core of 38,747 um2 for the
base, whose 48% is 18,598.6 um2.

First layout (r54)
------------------

The first fill rule compared the whole translation: a fill was dropped when
an entry overlapped it with the same page size, frame (PPN[31:9] for a 2 MB
page), W, U and D. With it the base missed its utilization and its cell
goal, and the compact derivative its window:

========================= ============ ============ ============
Run r54 (``687efd4``)     Utilization  Placed cells Setup, hold
========================= ============ ============ ============
Base, 1 GHz               48.9%        67,694       +36.2, +9.9 ps
Compact, 850 MHz          61.07%       not read     +40.4, +10.1 ps
========================= ============ ============ ============

The large-TLB derivative was built too, but a later check rebuilt its folder
before its figures were read.

Synthesis of each mend (r55)
----------------------------

We synthesized each mend alone on the revision 1.3 RTL (``10c36b5``) and the
fill rules side by side. The area is synthesis's, macros included:

=========================================================== ============ ======
RTL                                                         Area, um2    Change
=========================================================== ============ ======
Revision 1.3                                                16,361.9
Register port mends alone (strobe, write after a reset)     16,385.5     +23.6
``COUNT_WALKS`` alone                                       16,362.3     +0.4
Fill rule, page size, W, U and D alone                      16,414.0     +52.1
Every mend but the fill rule                                16,409.4     +47.5
All, fill rule with the whole translation (r54)             16,700.9     +339.0
All, frame read once by an AND-OR multiplexer               16,538.0     +176.1
All, page size, W, U and D                                  16,431.8     +69.9
Page size, W, U and D; held fills written in place unmasked 16,421.1     +59.2
Page size, W, U and D; a dropped fill touches the LRU       16,418.0     +56.1
=========================================================== ============ ======

The register mends change a few gates, so most of their 23.6 um2 is
synthesis moving elsewhere; the mends do not add up exactly for the same
reason. The rule without the frame costs about a sixth of the whole compare,
and a fill with another frame for a held address comes only from a
page-table change made without an invalidation, after which the
specification allows either translation. We took it.

The revision 1.3 base was also laid out again with the same flow as a
reference: its final DEF equals release 2.0's (``1adcfc86``), at 18,526 um2
(47.81%), 72 um2 under the 48% line.

Fill rule without the frame (r56 to r59)
----------------------------------------

============================================== ========= =========== ============ ==============
Run                                            Area, um2 Utilization Placed cells Setup, hold
============================================== ========= =========== ============ ==============
r56 page size, W, U and D                      18,675    48.2%       65,807       +32.0 ps at global route, not kept; +10.0 ps
r57 and setup repair on failing paths after    18,621    48.1%       65,796       +43.6, +10.1 ps
global route
r58 and a dropped fill touches the LRU         18,614    48.04%      65,751       +41.7, +10.1 ps
r59 r58 with no hold repair after the tree     18,617    48.05%      65,730       +28.2, +10.1 ps
============================================== ========= =========== ============ ==============

In r56 the setup repair after global route found 3 failing ends and still
resized 10,145 cells, most on paths that met, and the final area rose by
79 um2 there against 20 um2 for revision 1.3. From r57 that repair changes the
cells of failing paths alone (``tools/hooks/setup_repair_options.tcl``),
which took 54 um2 off and raised setup.

After the tree the worst setup end was a micro-TLB's pseudo-LRU node,
-212.7 ps from the fill register, and the placed micro-TLB paths had lost
20 ps to the drop, because the dropped fill gated the LRU touch. From r58 a
dropped fill still touches its victim, which is then the held entry or an
invalid one, so the compare is out of the tree's update.

In r59 the hold repair after the tree was left to global route, where the
wires are known. Global route inserted the same buffers, the area did not
fall and setup lost 13 ps, so r59 was not taken.

The rest of the gap is hold buffering. The base's final netlist has 1,454
hold buffers against revision 1.3's 935, 1,138 of them in the miss path
against 575, mostly at the macros' inputs: 372 buffers end at a macro
input against 190. The second-level macros' clocks arrive about 44 ps after
their write-data registers' at FF and the macros' hold time is 50 ps. The
macro clock buffers hang from the same leaves as in revision 1.3, so no
change of the tree's structure explains it. It was not mended.

The derivatives in r57, same RTL and flow: compact 59.94% (64,814 cells,
+32.7 and +10.1 ps), large-TLB 47.64% (65,932 cells, +49.7 and +10.1 ps),
both inside their windows.

Large-TLB port bands (r60)
--------------------------

The first build of the three products at ``13f2aaa`` put the large-TLB
derivative's port 0 over port 1's pins: ``make large-port-bands`` read port
0's median register at 60.5 um, in band 2, with 0.8% of its registers in its
own band, and port 1 at 45.9 um, so CI's check refuses it (setup +100.6 ps,
47.63%). The base reads ports 0 to 3 from the south but port 0's median
0.5 um above its band, and the compact derivative crosses ports 1 and 3, as
it did in release 2.1; CI checks only the large-TLB derivative.

We held each port in its band during global placement with placement
regions, removed before the stage is saved, and read the bands and global
route after each trial:

============================================ ==================== ====================== ==================
Cells held in a region                       Port medians, um     Global route           Taken
============================================ ==================== ====================== ==================
Each port's flops in its band                25.3, 54.8, 84.3,    fails: 3,429 nets      no
                                             113.8, 100% in band  across the north-west
                                                                  strip, 3,552 tracks
Flops of ports 0 to 2 under their band tops  port 3 at 121.5,     passes                 no
                                             2.5 um over
Flops of ports 0 and 1 under their band tops port 2 at 91.2,      passes                 no
                                             1.7 um over
Each port's flops and the cells joined to    17.7, 45.8, 75.4,    passes                 yes
them by a vote over their nets               104.7, 100% in band
============================================ ==================== ====================== ==================

Holding the flops alone left their logic free: it was placed above the
bands and in the macro channels, with the flops packed in strips at the band
tops, so the route over the north-west crowded. Each held port also pushed
the next one north. With the whole port held, from the same vote that
colours the floorplan picture (``flow/port_cells.tcl``, 7,529 to 7,608 cells
and about 1,400 um2 a port), the derivative's final database holds every
port 100% in its band, with setup +41.7 ps and hold +10.0 ps in the layout
tool, 47.67% utilization and 66,028 cells. The worst setup path is then the
32-bit ``COUNT_WALKERS_BUSY`` increment. A lower placement density (0.55)
with the flops held made the route worse (4,099 nets across the same strip)
and was not taken.

Products (r60)
--------------

``make finish views compact-build large-build`` at ``13f2aaa`` built the
three products, and at ``97f764b`` again with the large-TLB derivative's port
regions; the base's and the compact's DEFs did not change. Their DEFs are
committed as the checksums of release 2.3.

================== ============ ============ ============ ==================== =================
Product            Utilization  Window       Placed cells Setup, hold (layout) DEF
================== ============ ============ ============ ==================== =================
Base, 1 GHz        48.04%       at most 48%  65,751       +41.7, +10.1 ps      ``89bb4d99``
Compact, 850 MHz   60.00%       59.5 to 60.5 65,024       +71.6, +10.1 ps      ``b38ca64a``
Large-TLB, 850 MHz 47.67%       47.5 to 48.5 66,028       +41.7, +10.0 ps      ``7013a733``
================== ============ ============ ============ ==================== =================

The base misses its utilization target by 15.4 um2 (0.04%): the floorplan
check fails on it and on nothing else. The die cannot grow (locked
39,200 to 39,610 um2, now 39,609), so the base stays open on this item.

Shift mode with ``scan_en`` timed (``make exception-endpoints`` on the
base): 16,587 scan enable and clock-gate test pins, setup slack
+6,539.8 ps and hold slack +95.7 ps at SS in the layout tool. The sign-off
figures at FF are in the release run's record.
