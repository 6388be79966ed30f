Release 1.0
===========

Release 1.0 of Spindletree-MMU is the block as built from commit
``b9de15a``, with the RTL frozen at ``ce3624c``. Its figures come from run
r10, a ``make signoff`` from a fresh clone of that commit with an empty
``build/``, which ended::

    SIGNOFF PASS spindletree_mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks pass on the same database (``runs/r10_release.rst``).
The documents, pictures and run records that report r10 were committed after
that commit, together with the figures that ``--record`` wrote to
``runs/signoff.csv``. No later commit changes the RTL, the bench, the flow or
the sign-off configuration.

Delivered
---------

* RTL (``rtl/``) and the behavioural SRAM models (``models/``).
* The specification (``doc/interface.rst``), the plan with the measured
  figures (``doc/plan.rst``), the integration notes with every timing
  exception and the integrator's requirements (``doc/integration.rst``), the
  design review table (``doc/design_review.rst``) and the ordering rules with
  their Murphi models (``doc/ordering.rst``, ``model/``).
* The self-checking testbench and reference model (``tb/``), twelve runs in
  Verilator and in the four-state simulator.
* The flow from RTL to GDS (``flow/``, ``constraints/``, ``tools/``) and the
  sign-off configuration (``signoff/``).
* The hand-off views, built by ``make finish views`` from a checkout: the
  routed database, GDS, netlist, SPEF, LEF abstract, Liberty timing models of
  both modes at SS, TT and FF, and the SDC of each mode. Their files and the
  conventions of the timing models are listed in ``doc/integration.rst``, and
  run r10's reading of them is in ``runs/r10_views.rst``.
* The virus IR maps ``doc/ir_map_vdd.png`` and ``doc/ir_map_vss.png`` from run
  r10's routed database.

Figures
-------

All from run r10 (``runs/r10_release.rst``), except where named:

=================================== ========================================= =========================================
Target                              Specification                             Release 1.0
=================================== ========================================= =========================================
Setup, SS                           850 MHz (1.176 ns), both modes            +128.1 ps (function mode)
Hold, SS and FF                     no violation                              +13.3 ps (FF, both modes)
Clock skew                          80 ps                                     41.4 ps, 65.9 ps over every register
                                                                              and macro clock pin (own check)
Static IR drop (estimate)           2.4% at virus power                       1.78% VDD, 1.06% VSS at 34.0 mW
Outline                             40,520 to 40,930 um2, aspect 1.28 to 1.32 40,929 um2, 1.296, 47.6% utilization
Throughput                          3.4 translations per ns                   3.4014
Micro-TLB and second-level hit      at most 5 and 9 cycles                    4 and 9
Cells                               about 50,000 placed                       59,817 synthesized, 71,258 placed
DRC, LVS, routing                   clean                                     clean
Coverage                            90% of lines and branches                 99.75% and 99.09%
Mutants                             85% of 30, 70% of 20 in control           29 of 30, 20 of 20
=================================== ========================================= =========================================

Known and open
--------------

Estimates:

* The SRAM and register-file Liberty views are typical only. Timing through
  the macros is checked at SS and FF with a 10% derate on those views, so
  every figure that depends on macro timing is an estimate.
* The macros draw the specification's per-macro power (16.1 mW of the
  virus power), not their own. The power figure and both IR drops rest on it
  and are estimates.

Cell count:

* The block has 59,817 cells at synthesis and 71,258 placed, against the
  specification's estimate of about 50,000 placed. Every micro-TLB size in
  the accepted range lay above that estimate (run s01), so the smallest (12)
  was chosen. A micro-TLB entry costs about 1,264 cells over the four ports,
  because a fill compares against every entry to clear overlapping ones. The
  kit's scan flop has only a QN output, which takes 10,854 inverters, and hold
  repair adds 5,910 buffers. The breakdown is in ``doc/plan.rst``. The design
  was neither padded nor cut to meet the estimate.

Thinnest margins:

* Hold at FF is +13.3 ps in both modes, at a walk-cache tag SRAM
  write-data pin, against the ECO's 10 ps margin. The thinnest input hold is
  +15.5 ps (``req3_va[18]``, function mode, FF).
* The second-level hit takes 9 cycles against the limit of 9, so no cycle is
  spare on that path.
* The own skew check reads 65.9 ps against 80 ps.
* At the worst VDD point the grid above the rails takes 1.51% of the 1.78%,
  above its planned 1.4% share (``doc/plan.rst``).
* The invalidation run of the cycle model takes about 190 s of its 300 s
  limit on the build machine.

Model and bench gaps:

* The cycle model checks the remap and the invalidation in two runs, so a
  remap across an invalidation is not checked. Its merge onto a walk started
  in the same cycle is modelled but never reached at the model's size, and a
  five-entry miss buffer never fills there, so the stall itself is checked
  only in a reduced copy. The order-window part of the sweep admission rule is
  not modelled.
* The reset overlap of 8 core cycles rests on the 3 edges that the bench
  measured in the worse clock-enable phase. The margin for the asynchronous
  sampling of the pins is argued, not simulated.
* Survivor 25 of the mutation draw (the reset value of one port's order
  number) is argued equivalent in ``runs/m01_surviving_mutants.rst``. No formal
  tool was run on it, and the sign-off still lists it as a survivor.
* The case that kills survivor 1 bounds a walk's answer at 1,200 cycles under a
  stream of second-level hits. The specification gives no such bound, so the
  bound is the bench's own reading of the rule that every request is answered.
* The check of ``sweep_full_queue_retry`` that no miss is retried before the
  invalidation's write response assumes that the response follows the end of
  the sweep within 4 cycles, as it does in the RTL.

Physical design:

* The plan's hand-placed clock trunk was not built. The tree builder's tree met
  the skew target (41.4 ps at sign-off).
* The timing models leave out the clock port's driver and the clock
  uncertainty, and their clock-to-output arcs are not derated. The cluster
  applies its own (``doc/integration.rst``).

No item of the sign-off is pending or waived, and no check is listed as
``tool:``.
