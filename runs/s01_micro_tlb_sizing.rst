s01: first synthesis and the micro-TLB size
============================================

The first synthesis of the full RTL, at the SS corner with every register kept
in its own polarity, was repeated at three values of ``MICRO_TLB_ENTRIES`` to
set the size before the outline was drawn. The same settings were used each
time, and the placed count comes from the placement run that followed at 12
entries (p01 in the flow table).

======= ======== ======= ===================== ==========================
Entries  Cells    Flops   Area with macros um2  Compare stage after place
======= ======== ======= ===================== ==========================
12       55,381   14,240  15,928                +355 ps
16       60,456   15,696  16,760                +286 ps
18       62,963   16,424  17,177                not placed
======= ======== ======= ===================== ==========================

Each entry, over the four ports, costs about 1,264 cells, 364 flops and
208 um2. Placement grew the count by a factor of 1.087 (60,200 cells without
taps at 12 entries), and a trial clock tree with repair brought it to about
66,800.

Decision
--------

The specification asks for the size in 12 to 18 that comes nearest about
50,000 placed cells. Every size in the range is above it, so 12 was chosen.
Reaching 50,000 would take four or five entries, outside the accepted range.
The design is not padded or cut to meet the estimate. Most of the excess is in
the miss path (about 29,000 cells, with the 32-entry merge and age logic of
the miss queue and eight walkers) and in the inverters that the kit's QN-only
scan flops need (about 12,800).

The compare stage of the micro-TLB has 355 ps of slack after placement at 12
entries, so it stays one cycle as planned.

Unchecked
---------

The 18-entry netlist was synthesized but not placed.
