r50 to r52: the large-TLB derivative's first whole sign-off, its views and the first release start
=====================================================================================================

Run r50 was the first whole sign-off of ``spindletree_mmu_large_tlb``, on the
final database that r48 made and r49 rebuilt to the same DEF (``5f2227df``),
at 6 threads and without ``--record``. Every item passed but ``record``,
which fails without the option. It took 61 minutes and held up to 12.8 GB at
its peak, which decided how the release runs its sign-offs.

Figures
-------

=================================== ==========================================
Figure                              r50
=================================== ==========================================
Setup, function mode, SS            +91.9 ps
Setup, shift mode, SS               +1,440.8 ps
Hold, FF, both modes                +6.6 ps
Second-level read and compare, SS   +132.2 ps
Port skew; clock skew; own check    15.5 ps; 30.7 ps; 41.7 ps
IR drop VDD, VSS (estimate)         1.76% at ``clkbuf_macro_4`` (108.8, 173.1
                                    um), 1.35% at ``_068641_``
Virus power (estimate)              42.61 mW, 25.65 mW of it macros
Placed cells                        65,933 (goal at most 68,000)
Utilization, floorplan check        47.62% (window 47.5% to 48.5%)
=================================== ==========================================

Decisions
---------

* No strap was added. IR holds the 2.4% at virus power on both rails with the
  base's grid over the derivative's 30 bump sites, so the plan's straps over
  the macro row were not needed. The maps are
  ``doc/large_tlb_ir_map_vdd.png`` and ``doc/large_tlb_ir_map_vss.png``.
* No registers per pair. The second-level read has 132 ps of setup slack,
  so the write data and address go to the eight macros from the unit's one
  set of registers.
* Sign-offs two at a time. At 12.8 GB for one whole sign-off of the
  derivative, four at once would fill the machine's 47 GB with the builds'
  memory beside them. ``make signoff`` therefore runs the base's two grades
  in series beside the two derivatives in series, at 7 threads each.

Views read (r51)
----------------

``make compact-read-views`` and ``make large-read-views`` read both
derivatives' models, abstracts and constraints against the flat blocks.
The compact derivative's models left no interface with more than 3 ps
unexplained. The large-TLB derivative's shift-mode models read the hold
at ``xlt1_ready`` 5.4 to 9.3 ps below the flat block after the uncertainty
and the clock driver are counted, so they are pessimistic there. r53 read
the same figures again.

First release start (r52)
-------------------------

A ``make signoff`` from a fresh clone of ``2c98ddf`` built the three
products in 15 minutes and matched the three checksums (``1adcfc86``,
``584d8c22``, ``5f2227df``), then stopped at the second LEF comparison with
an empty folder in the derivative's abstract path. The Makefile bound that
path and the list of configurations when it was read, before the
derivatives' folder names were set. ``6edd5ce`` binds both when they are
used, and r53 ran from it.

Not kept
--------

The build folders of r48 to r52 were lost with the machine that ran them.
The figures above come from r50's sign-off report as it was copied out, and
r53 read every one of them again on the same DEF.
