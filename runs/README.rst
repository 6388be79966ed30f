Runs
====

``runs.csv`` has one row for each layout run: the stage it reached, the worst
setup slack and total negative slack at SS and the worst hold slack, the
global router's overflow (edges over capacity in the congestion report of
its first pass, before the repairs), the detailed router's markers and the
standard-cell area in um2. The builds of r02 and r03 were replaced before
their overflow was copied out, so those rows say ``not kept``. In r09 and
r10 each of the 13 edges was one track over, with free tracks on the other
layers. The ECO runs route only the touched nets incrementally, so their
overflow column says ``not run``, and their slack columns are the ECO stage's
own figures after the edit. The flow's own figures are in the table, and
the sign-off's figures of a run are in its record.

``signoff.csv`` holds the figures of the last whole sign-off run of each
configuration, written by ``signoff run --record``: ``spindletree_mmu``,
``spindletree_mmu_1ghz``, ``spindletree_mmu_compact`` and
``spindletree_mmu_large_tlb`` from the release run r68 of release 2.4; ``spindletree_mmu_eco2``, release 1.4's ECO, from run r25; and
``spindletree_mmu_eco1``, release 1.2's ECO, from run r21. Both ECO
configurations retired with the bases that they changed. Each ``.rst`` file records a run that decided
something.

================================== ===================================================
Record                             Decision
================================== ===================================================
``s01_micro_tlb_sizing.rst``       12 micro-TLB entries, from the first synthesis
``r01_abutted_macro_stacks.rst``   1 um between stacked macros
``r02_first_signoff.rst``          first GDS and whole sign-off run
``r04_second_signoff_ir.rst``      outline from the placed area, IR drop found
``r06_ir_fix.rst``                 macro power and grid fixed, SIGNOFF PASS
``rtl_freeze.rst``                 RTL freeze and the outline for the limits
``r07_clean_checkout.rst``         clean-checkout sign-off at the frozen outline
``m01_surviving_mutants.rst``      a killing test or an equivalence argument for each survivor
``r09_sweep_admission.rst``        RTL change after the freeze, and a bench check made to follow the specification
``r10_release.rst``                release run of release 1.0, with its worst setup, port and hold paths
``r10_views.rst``                  the hand-off views of r10 read as an integrator reads them
``r11_hold_buffers.rst``           hold margins from the measured drift, ``scan_en`` timing, delay cells (r11 to r14)
``r15_repair_buffers.rst``         no buffers kept from timing-driven placement
``q01_register_polarity.rst``      the QN inverters stay, because the proof against the RTL needs each register's value
``c01_clock_gate_grain.rst``       clock gates of at least eight bits (c01, c02, r17)
``r16_outline.rst``                outline from the recovered cell area, set by the macro row
``r18_tree_and_eco.rst``           no BUFx4 in the clock tree, 5 ps hold margin in the routed ECO
``r19_outputs_check.rst``          the own output check taught the reset gate that synthesis builds
``r20_release.rst``                release run of release 1.1
``r20_views.rst``                  the hand-off views of r20 read as an integrator reads them
``e01_eco_plan.rst``               plan and goals of the functional ECO for revision 1.2
``e02_eco_runs.rst``               ECO runs e02 (copied cones) and e04 (joining gates, nearer copies)
``e03_views.rst``                  the ECO's views read as an integrator reads them, TT and shift included
``r21_release.rst``                release run of release 1.2: frozen database, ECO, both sign-offs
``r22_spare_base.rst``             first base with spares and leaf-ordered chains; the first order's chain end broke equivalence
``r22_views.rst``                  the views of r22 read against release 1.2's (superseded by r24)
``e05_eco_on_spare_base.rst``      the ECO scripts on the spare base leave every spare and tie net as they were
``r23_fixed_scan_order.rst``       the mended scan order from a fresh clone; its DEF is the released base
``r24_release.rst``                release run of release 1.3
``r24_views.rst``                  release 1.3's views read against release 1.2's, every large move traced
``e06_metal_eco.rst``              first metal-only ECO: the spare mapping, branches that keep the old wires, masks M1 to M4 (e06, e07)
``r25_release.rst``                release run of release 1.4: the base and the metal-only ECO, both sign-offs, the masks
``r26_1ghz_trials.rst``            the 1 GHz trials r26 to r35: endpoint groups, no RTL change, setup repair without buffers
``r37_release.rst``                release run of release 2.0: one base signed off at 1 GHz and at 850 MHz (r36 and r37)
``r38_compact_trials.rst``         the compact derivative: whole port bands, placement density 0.55, the core capped to the slot, the shift-mode hold stage (r38 to r43)
``r44_release.rst``                release run of release 2.1: the base and the compact derivative, three whole sign-offs
``r45_port_bands.rst``             port logic against the pins' bands: the released layouts cross ports 2 and 3, the large-TLB derivative does not, CI holds it
``r46_large_tlb_trials.rst``       the large-TLB derivative's outline and macro row, the walk cache under pair 3 (r46 to r49)
``r50_large_tlb_signoff.rst``      the large-TLB derivative's first whole sign-off, no strap and no per-pair registers, sign-offs two at a time (r50 to r52)
``r53_release.rst``                release run of release 2.2: three products, four whole sign-offs, the table against release 2.0
``r54_revision_1_4.rst``           revision 1.4 laid out (r54 to r60): the fill rule by area, setup repair on failing paths, the base's utilization gap, the large-TLB ports held in their bands
``r61_release.rst``                release run of release 2.3: three products on revision 1.4, four whole sign-offs
``r63_test_pins_and_recovery.rst`` the compact's slew on a test_mode net and the base's utilization (r63, r64)
``r65_release.rst``                release run of release 2.3.1: three products, four whole sign-offs (r65, r66)
``r67_revision_1_5.rst``           revision 1.5 laid out, its bench case failing on revision 1.4 and passing on 1.5
``r68_release.rst``                release run of release 2.4: three products on revision 1.5, four whole sign-offs
================================== ===================================================
