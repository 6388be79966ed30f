r15: repair buffers
===================

Release 1.0 (run r10) carried 3,932 repair buffers. All but 28 were named
``rebuffer`` and stood in the netlist from global placement on: 3,965 of them
after that stage, and none added by the tree, global route or the ECO.
Timing-driven global placement runs its own trial repairs under ideal clocks
and keeps them. Followed back to the nets that they buffer, in r10's final
netlist:

============================== ========== =====================================
Root of the buffered net       Buffers    Note
============================== ========== =====================================
``scan_en``                    769        15,022 scan flops and 2,086 gates
Logic, over 64 loads           639        address and select fan-out
Logic and flops, 9 to 64 loads 1,896
Logic and flops, up to 8 loads 628        buffered for timing, not for load
============================== ========== =====================================

Synthesis leaves 11 register nets with over 100 loads to layout, and these
took 7 buffers or fewer each. The trees on ``scan_en`` and on the wide
fan-outs are needed for slew. The buffers on nets of eight loads or fewer were
placed for the slack of ideal clocks at the middle of placement.

Run r15 is r13 (``runs/r11_hold_buffers.rst``) with global placement told to
keep none of its trial repairs (``-keep_resize_below_overflow 0``). It still
weights nets by timing. The place stage's ``repair_design`` then inserted
1,172 buffers for 568 slew violations, the tree stage's setup repair none,
and global route 15. Of the 1,186 repair buffers left, 456 form the
``scan_en`` tree, whose input now arrives 560 ps after the mean clock
arrival, as the scan inputs do, instead of at the clock pin.

=================== ======== ======== ========
Figure              r10      r13      r15
=================== ======== ======== ========
Placed cells        71,258   66,572   63,771
Repair buffers      3,932    3,919    1,186
Hold buffers        5,910    1,303    908
Clock tree cells    350      229      299
Cells and macros    19,057   18,589   18,508
(um2)
Utilization         47.6%    46.4%    46.2%
Setup, flow (ps)    +113.8   +35.8    +93.2
Hold, flow (ps)     +15.2    +2.2     +2.0
Virus power         34.0 mW           33.1 mW
Overflow (edges)    13       19       8
=================== ======== ======== ========

The virus power of r15 is the sign-off's power check alone (``--only
power``) on r15's routed database. Die and core are those of release 1.0.
Skew and IR drop were not measured on r13 or r15.

Decision
--------

Global placement keeps none of its repairs. The repair buffers fall from 3,932
to 1,186, with setup slack at the flow's final stage higher than in r13. The
cell area of r15 (10,773 um2 of standard cells and taps) sets the outline of
the next run (``runs/r16_outline.rst``).
