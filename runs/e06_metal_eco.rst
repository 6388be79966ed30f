e06: first metal-only ECO on the release 1.3 base
=================================================

Revision 1.3 (``CONTROL[1]`` RETRY_IRQ_ENABLE, the retry term of
``irq_fault``, ``VERSION`` 0x0001_0003) made on a copy of release 1.3's base
from the spare cells alone. The base was release 1.3's release run r24,
whose final DEF equals the committed checksum ``b1a0402f…``. Everything ran
in the development checkout at eight threads, in the order below.

Plan
----

The change list is the hand mapping ``eco/eco2_spares.tcl`` (the plan,
section "Release 1.4: metal-only ECO"). Its input nets were found by reading
the final netlist's cones of ``irq_q``, ``irq_enable``, ``read_data[1]`` and
``status_fault_retried``, and each candidate's function was checked by
evaluating it over every value of the register bits that it reads (for
example the ten read-offset bits of a decode). No single net gives offset 0
or offset 1; the base's decodes of offset bits 3 to 0 (``_030907_`` for 0,
``_030906_`` for 1) and 9 to 4 (``_030904_``) serve instead. ``make
eco-plan`` prints the table below and the use by cluster:

=================================== ========= ================ ==================
Spare                               Cell      Place (um)       Output net
=================================== ========= ================ ==================
``spare_channel1_0_0_SDFHx1_0``     SDFHx1    (65.83, 149.58)  ``eco2_retry_qn``
``spare_channel1_0_0_INVx1_0``      INVx1     (67.18, 149.58)  ``eco2_retry``
``spare_channel1_0_0_NOR2xp33_0``   NOR2xp33  (66.10, 149.85)  ``eco2_retry_sel``
``spare_channel1_0_0_NAND2xp5_0``   NAND2xp5  (65.66, 149.85)  ``eco2_retry_sel_n``
``spare_channel1_0_0_AOI22xp5_0``   AOI22xp5  (66.53, 149.85)  ``eco2_retry_next_n``
``spare_channel1_0_0_NOR2xp33_1``   NOR2xp33  (66.31, 149.85)  ``eco2_retry_d``
``spare_channel1_0_1_NAND2xp5_0``   NAND2xp5  (65.66, 166.59)  ``eco2_irq_retry_n``
``spare_channel1_0_1_NOR2xp33_0``   NOR2xp33  (66.10, 166.59)  ``eco2_irq_retry``
``spare_channel1_0_1_NOR2xp33_1``   NOR2xp33  (66.31, 166.59)  ``eco2_irq_d_n``
``spare_channel1_0_1_INVx1_0``      INVx1     (67.18, 166.32)  ``eco2_irq_d``
``spare_channel1_0_1_AOI22xp5_0``   AOI22xp5  (66.53, 166.59)  ``eco2_rd1_low_n``
``spare_channel1_0_1_NAND2xp5_1``   NAND2xp5  (65.88, 166.59)  ``eco2_rd1_en_n``
``spare_channel1_0_1_INVx1_1``      INVx1     (67.34, 166.32)  ``eco2_rd1_old_n``
``spare_channel1_0_1_OAI21xp5_0``   OAI21xp5  (66.85, 166.59)  ``eco2_rd1_d``
=================================== ========= ================ ==================

Of the 11 clusters in reach (channel 1's five, channel 2's two, the row
band's three and one port-band cluster) the change uses 2 of 11 AOI22, 3 of
22 NAND2, 4 of 22 NOR2, 3 of 22 INV, 1 of 11 OAI21 and 1 of 11 flops, all in
``channel1_0_0`` and ``channel1_0_1``. The goals were set from it before the
first layout run: nothing added, removed, resized or moved, and at most 34
nets rerouted (the mapping's 32 and one for each of two spare delay cells held
in reserve for hold).

Nets, with half the perimeter of their pins' cells and the routed length in
the base and in the ECO (the last routed trial; the two tie nets, which only
lose pins, are left out):

====================== ==== ========= ======== ========
Net                    Pins Reach um  Base um  ECO um
====================== ==== ========= ======== ========
``eco2_retry``         4    18.5      -        19.9
``_031173_``           5    73.7      66.9     74.7
FAULT_RETRIED
``net16239`` core      24   45.1      53.5     60.7
reset leaf
``net16849`` scan      34   9.3       21.8     23.3
enable leaf
``_030923_`` capture   19   16.9      24.2     25.4
enable
Other 25 nets of the   2-9  0.1-19.8  0.1-21.0 0.1-28.2
mapping
====================== ==== ========= ======== ========

Routed trials
-------------

1. Every touched net routed again whole, in a scratch session from the edited
   DEF with every other net held as a special net (``flow/metal_eco_route.tcl``
   as first written), on M2 to M4: 32 nets, 393 um, 0 router violations in
   11 s. The shapes that it removed lay on M1 to M7 and V1 to V6, because
   four of the touched nets (FAULT_RETRIED from x = 130 um, the core reset's
   leaf, ``write_data[1]`` and the offset-1 decode) reach M5 to M7 in the
   base. Holding only V7 to M9 would have been allowed, but seven more masks
   than the change needs.
2. A net that only gains pins keeps its wire; its old pins were first left
   connected as the branch's anchor, and the router stopped with
   ``DRT-0073`` (no access point) on the anchor pin, whose access via was now
   a fixed shape of the same net.
3. The branch's new pins are routed to a scratch port laid on the old wire's
   piece nearest to them (M2 to M4), with the old pins left out of the
   session. 13 branches (0.1 to 11.4 um from the new pins to the old wire) and
   19 whole nets routed with 0 violations in the router's own count. Its
   report listed 267 markers, every one between a branch's old wire and one of
   its own old pins that the session had left out; ``splice_routes.py``
   sorts those from the rest and stops on any other. The removed shapes lie
   on M1 to M3 and V1 to V2, the added ones on M1 to M4 and V1 to V3. The
   sign-off's first items on this database:

   ::

       PASS  structure    7 of 7 items passed, 104 s
       PASS  equiv        6 of 6 items passed, 273 s
       PASS  frozen       17 of 17 items passed, 431 s
       PASS  rtl          6 of 6 items passed, 475 s
       figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 32

   ``frozen`` passed ``base_layers``, ``placement``, ``clock_tree``,
   ``ports``, ``pins``, ``pin_order``, ``outline`` and ``layer/V4`` to
   ``layer/M9``, each with 0 changes. The layout stage took 92 s and gave the
   same final DEF twice.
4. The layout items on that database (``--only`` all layout, timing, power
   and simulation items): ``parasitics`` failed at all three corners on
   ``_030904_``, partial parasitics. The branch's via landed inside a segment
   of the old M3 wire, and the wire graph joins paths only where their points
   meet, so the new pin's RC subtree had no path to the driver (the sign-off's
   SPEF shows it as a separate tree). LVS, which traces the GDS's metal,
   passed. ``gatesim`` failed in the ``registers`` and ``reset_axi`` runs,
   because the bench patch was not yet in the ECO's copy and the old bench
   expects ``VERSION`` 0x0001_0001. Every other item passed: setup +50.1 ps
   and hold +1.2 ps, the same paths as r24, IR 1.72% (VDD) and 1.42% (VSS),
   virus power 32.33 mW, skew 40.1 ps, DRC and LVS clean.
5. The splice now splits an old segment wherever a new wire or via lands
   inside it, and drops the router's redraw of the scratch port over the old
   wire. Same geometry; the final DEF became ``4794c523…``. Run e07 signs it
   off.

Masks
-----

``make eco-masks`` compared release 1.3's GDS with the ECO's layer by layer,
on the database of trial 3 (run r25 gives the counts of the released ECO):
M1, V1, M2, V2, M3, V3 and M4 differ, through 76 VIA12, 84 VIA23 and 82
VIA34 instances and wires in the top cell (M2: 57 shapes removed, 74 added;
M3: 17 removed, 86 added; M4: 48 added). Every base layer (wells, fin, gate,
active, select, local interconnect, V0, the Vt layers) and V4 to M9 are equal.

Timing of the ECO's paths
-------------------------

By the layout tool on the final database (``make eco-timing``), slow corner
for setup, fast for hold:

======================================== ========= ========= =====================================
Endpoint                                 Setup ps  Hold ps   Worst start
======================================== ========= ========= =====================================
``irq_q`` D                              +721.9    +81.3     fault count, ``irq_enable``
``read_data[1]`` D                       +529.8    +49.0     ``context_base_high[1]``, new flop
New flop D                               +595.9    +52.0     core reset, ``write_strobe[0]``
New flop SI                              +986.0    +33.9     ``inv_va_low[21]``
``inv_va_low[25]`` SI                    +1,016.3  +22.5     new flop
======================================== ========= ========= =====================================

No path needed a spare delay cell, so the two held in reserve stay unused.

Run e07: whole sign-off of the development ECO
----------------------------------------------

On the ECO database with the mended splice (final DEF ``4794c523…``, equal to
``flow/eco2_def.sha256``), after ``make eco-source`` had applied both patches,
``signoff run signoff/spindletree_mmu_eco2.toml --record`` ran every item in
3,000 s at eight threads::

    PASS  frozen       17 of 17 items passed, 951 s
    PASS  parasitics   3 of 3 items passed, 1223 s
    PASS  gatesim      24 of 24 items passed, 2243 s
    PASS  goals        14 of 14 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spindletree_mmu_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +50.1 ps (func, SS) and hold +1.2 ps (FF), the paths of r24; skew
40.1 ps; IR 1.72% (VDD) and 1.42% (VSS) at ``clkbuf_macro_6``; virus power
32.33 mW; 64,687 placed cells; DRC and LVS clean; coverage 99.75% and 99.10%;
mutants 29 of 30 and 20 of 20; ECO figures 0, 0, 0, 0 and 32 nets rerouted.
The own checks on the ECO database passed (scan shift through 16 chains of
938 to 940 flops, four-state reset on the patched RTL and the netlist, skew
53.8 ps over 15,041 sinks, Vt share 2.3%, registered outputs), and so did the
floorplan check in ECO mode, with ``spare use`` naming the 14 spares and
``scan balance`` chain 6.

A clone of commit ``812c350`` with an empty ``build/`` rebuilt the base (equal
to ``b1a0402f…``) and the ECO (equal to ``4794c523…``) with ``make finish views
eco-synth eco-finish``, before the release run.

The own equivalence check (``make eco-equivalence``) on this database ended
``INCONCLUSIVE (exit 2)`` after 846 s of its 900 s budget: 1,666 registers,
the spare flop among them, found no partner by name. With the spare flop
renamed to its RTL register's name in a copy of the netlist, it ended the
same way after 831 s (1,664 without a partner). It is listed as open in the
release notes.
