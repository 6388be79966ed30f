r21: release run of release 1.2
===============================

Run r21 is the release run of release 1.2. Commit ``07bd9bc`` was cloned into
a fresh folder with an empty ``build/``, and ``make signoff`` ran there at 8
threads. It rebuilt release 1.1's database from the frozen RTL and scripts,
signed it off with ``signoff/spindletree_mmu.toml``, made the ECO in its own
folder while that sign-off ran, built the ECO's GDS and views, signed the
ECO database off with ``signoff/spindletree_mmu_eco1.toml``, and ran the own
checks and the floorplan check on it while that sign-off ran. Both sign-offs
ran with ``--record``. The run took 113 minutes and exited 0.

The frozen database
-------------------

The rebuilt ``12_final.def`` is byte for byte run r20's, and r18's and r19's
before it::

    54001cab9e60d7a5ab8543b73ab2b44b8b794ff46c2e321e4afa9951596d3647  build/flow/results/12_final.def

Its sign-off gave release 1.1's figures again (``runs/signoff.csv`` did not
change for ``spindletree_mmu``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 76 s
    PASS  size         2 of 2 items passed, 77 s
    PASS  structure    7 of 7 items passed, 90 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 153 s
    PASS  coverage     3 of 3 items passed, 248 s
    PASS  crossings    4 of 4 items passed, 288 s
    PASS  equiv        6 of 6 items passed, 582 s
    PASS  grid         7 of 7 items passed, 690 s
    PASS  placement    4 of 4 items passed, 740 s
    PASS  rtl          6 of 6 items passed, 782 s
    PASS  lvs          7 of 7 items passed, 840 s
    PASS  electrical   13 of 13 items passed, 1045 s
    PASS  parasitics   3 of 3 items passed, 1051 s
    PASS  slack        36 of 36 items passed, 1058 s
    PASS  corners      11 of 11 items passed, 1058 s
    PASS  power        3 of 3 items passed, 1385 s
    PASS  gatesim      24 of 24 items passed, 1792 s
    PASS  macros       19 of 19 items passed, 1960 s
    PASS  ir           2 of 2 items passed, 2184 s
    PASS  routing      5 of 5 items passed, 2226 s
    PASS  drc          3 of 3 items passed, 2940 s
    PASS  mutants      2 of 2 items passed, 3036 s
    PASS  exceptions   3 of 3 items passed, 3389 s
    PASS  constrained  19 of 19 items passed, 3391 s
    PASS  clocks       13 of 13 items passed, 3391 s
    PASS  sdc          20 of 20 items passed, 3393 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spindletree_mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO
-------

The plan (``make eco-plan``) gave the same change list as run e04
(``runs/e02_eco_runs.rst``), and the ECO stage the same final DEF, byte for
byte. From the stage's summary:

* Cells added: 26, the flop ``u_registers.status_fault_retried`` as
  ``SDFHx1`` and 25 gates (6 AO332, 4 AO32, 3 INV, 2 AND2, 2 AND3, 2 OR4,
  AND5, AO221, AO33, NAND2, OR2, OR3). No hold or repair buffer, and no tie
  cell.
* Cells removed: 7, the plan's dead gates, exactly. Cells resized and moved:
  0.
* Scan: chain 15 grows from 938 to 939 flops, the new flop between
  ``u_miss_path.g_walker[2].u_walker.swap[47]`` and ``swap[41]``, with 129 um
  of scan wire.
* Clock: ``clkbuf_leaf_117_clk``, a leaf of ``clk`` with no clock gate before
  it, 6.9 um from the flop.
* Worst slack of the five new path ends: setup +286.0 ps (SS), hold +47.2 ps
  (FF), by the layout tool.
* Router and antenna violations: 0.

The ECO's sign-off::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    PASS  size         2 of 2 items passed, 150 s
    PASS  bench        15 of 15 items passed, 161 s
    PASS  structure    7 of 7 items passed, 182 s
    PASS  design       14 of 14 items passed, 189 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 323 s
    PASS  placement    4 of 4 items passed, 577 s
    PASS  equiv        6 of 6 items passed, 579 s
    PASS  frozen       6 of 6 items passed, 665 s
    PASS  grid         7 of 7 items passed, 672 s
    PASS  crossings    4 of 4 items passed, 832 s
    PASS  rtl          6 of 6 items passed, 882 s
    PASS  electrical   13 of 13 items passed, 885 s
    PASS  parasitics   3 of 3 items passed, 888 s
    PASS  slack        36 of 36 items passed, 894 s
    PASS  corners      11 of 11 items passed, 894 s
    PASS  lvs          7 of 7 items passed, 942 s
    PASS  gatesim      24 of 24 items passed, 1696 s
    PASS  power        3 of 3 items passed, 1975 s
    PASS  routing      5 of 5 items passed, 2074 s
    PASS  macros       19 of 19 items passed, 2076 s
    PASS  ir           2 of 2 items passed, 2444 s
    PASS  drc          3 of 3 items passed, 2899 s
    PASS  exceptions   3 of 3 items passed, 2972 s
    PASS  constrained  19 of 19 items passed, 2973 s
    PASS  clocks       13 of 13 items passed, 2973 s
    PASS  sdc          20 of 20 items passed, 2976 s
    PASS  mutants      2 of 2 items passed, 2981 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        13 of 13 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spindletree_mmu_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its frozen check and goals, from the run's ``report.json``::

    frozen ports: pass, 0 changes
    frozen pins: pass, 0 changes
    frozen pin_order: pass, 0 changes
    frozen outline: pass, 0 changes
    frozen placement: pass, 0 changes
    frozen listed: pass, 0 frozen.except names that match no change
    goals bench_translations_per_ns: pass, 3.4014 (at least 3.4)
    goals bench_micro_tlb_hit_cycles: pass, 4 (at most 5)
    goals bench_l2_hit_cycles: pass, 9 (at most 9)
    goals die_area_um2/min: pass, 39609 (at least 39200)
    goals die_area_um2/max: pass, 39609 (at most 39610)
    goals die_aspect/min: pass, 1.2956 (at least 1.28)
    goals die_aspect/max: pass, 1.2956 (at most 1.32)
    goals placed_cells: pass, 63865 (at most 66000)
    goals power_mw: pass, 32.079 (at most 34)
    goals cells_added: pass, 26 (at most 35)
    goals cells_removed: pass, 7 (at most 20)
    goals cells_moved: pass, 0 (at most 0)
    goals nets_rerouted: pass, 111 (at most 125)
    figures: cells_added=26 cells_removed=7 cells_resized=0 cells_moved=0 nets_rerouted=111

Own checks and the floorplan check on the ECO database, run by ``make
signoff`` beside the ECO's sign-off::

    scan-shift: 16 chains, 938 to 939 flops, 15023 scan flops, 64 bits each, 0 failing: PASS
    reset-unknown: rtl, 20 control outputs over 938 cycles (24 core and 34 register-port cycles in reset), 0 unknown, 0 not low in reset: PASS
    reset-unknown: 12_final, 20 control outputs over 938 cycles (24 core and 34 register-port cycles in reset), 0 unknown, 0 not low in reset: PASS
    skew: axi_clk 8.0 ps over 107 sinks, clk 57.9 ps over 14936 sinks, 0 unclocked, on 12_final with extracted parasitics, limit 80 ps: PASS
    vt-share: 1502 SLVT of 63865 standard cells (2.4%; LVT 4375, RVT 57988) on 12_final, limit 32%: PASS
    outputs-registered: 536 of 536 outputs from a flop (20 through a reset gate), farthest flop 213.8 um from axi_rdata[17], on 12_final: PASS
    PASS outline: core 172.69 x 224.37 um, 38747 um2 against 38747 planned
    PASS utilization: 47.4% of the core, target 48%
    PASS scan chains: 16 chains 
    PASS scan balance: 938 to 939 flops a chain
    PASS scan coverage: 15023 of 15023 scan flops in chains
    PASS scan exclusions: 4 plain flops, 0 outside the synchronizers 
    check_floorplan: all passed

Figures against r20
-------------------

From the two sign-offs of r21 and the ECO stage's summary:

========================= ====================== ======================== =====================
Figure                    Specification or goal  Release 1.1 (r21 frozen) Release 1.2 (r21 ECO)
========================= ====================== ======================== =====================
Cells added, removed      ECO goals 35, 20                                26, 7
Cells resized, moved      moved: 0 (goal)                                 0, 0
Nets rerouted             at most 125 (goal)                              111
Setup, function mode, SS  850 MHz                +66.0 ps                 +65.9 ps
Setup, shift mode, SS     100 MHz                +1544.9 ps               +1544.8 ps
Hold, function mode, FF   no violation           +3.8 ps                  +3.8 ps
Hold, shift mode, FF      no violation           +2.9 ps                  +3.8 ps
Clock skew, sign-off      80 ps                  45.1 ps                  45.4 ps
Skew, own check           80 ps                  57.8 ps (r20)            57.9 ps
Static IR drop (estimate) 2.4% at virus power    1.70% VDD, 1.42% VSS     1.70% VDD, 1.42% VSS
Virus power (estimate)    at most 34.0 mW (goal) 32.07 mW                 32.08 mW
Placed cells              at most 66,000 (goal)  63,846                   63,865
Cell area (um2)                                  10,479                   10,482
Utilization               48%                    47.4%                    47.4%
Die                       39,200 to 39,610 um2   174.852 x 226.530 um     174.852 x 226.530 um
Scan chains               16, balanced           938 to 939 flops         938 to 939 flops
Registers                                        15,026                   15,027
DRC, LVS, router markers  clean                  clean, 0                 clean, 0
Coverage                  90%                    99.75%, 99.09%           99.75%, 99.10%
Mutants                   85% of 30, 70% of 20   29 of 30, 20 of 20       29 of 30, 20 of 20
Throughput, latencies     3.4 per ns, 5 and 9    3.4014, 4 and 9          3.4014, 4 and 9
========================= ====================== ======================== =====================

Hold at FF in shift mode moved from +2.9 to +3.8 ps. Release 1.1's worst
shift-mode end, an ``axi_wdata`` input into the register port's write data,
reads at least 0.9 ps more in the ECO's sign-off (0.2 ps more in the layout
tool's timing of ``axi_wdata[9]``). The ECO's clear gates read that register
and its new nets run beside it. The worst end of both modes is now +3.8 ps.
Neither move was traced further. The views' reading (``runs/e03_views.rst``) gives what changed at
the pins.

CI
--

``.ci/run`` (``make ci``) from a fresh clone of ``3558481``, whose build
inputs are those of ``07bd9bc``, with an empty ``HOME``, passed in 11.7
minutes: ``lock`` on both configurations; ``design``, ``bench``,
``coverage`` and ``mutants`` on the ECO configuration after make applied the
patches; the frozen flow through placement with equivalence (EQUIVALENT),
the early sign-off and the floorplan check.
