r07: whole sign-off from a clean checkout at the frozen outline
=================================================================

The limits now carry the outline fixed at RTL freeze as goals: a die area of
40,520 to 40,930 um2 and a height of 1.28 to 1.32 times the width. Commit
``33a39c4`` (RTL frozen at ``07b38d3``) was cloned into a fresh folder with an
empty ``build/`` and ``make signoff`` was run, as a release run is started. It
took 65 minutes from synthesis to the verdict, 8 threads, 14.6 GB at most.

Result
------

::

    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS spindletree_mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goal items::

    die_area_um2/min  40929 (at least 40520)
    die_area_um2/max  40929 (at most 40930)
    die_aspect/min    1.296 (at least 1.28)
    die_aspect/max    1.296 (at most 1.32)

The routed DEF is byte for byte the one of run r06, and every figure that
``--record`` writes equals r06's. ``runs/signoff.csv`` gains the new
``die_aspect`` figure.

================================ ==================== ====================
Figure                           r06                  r07
================================ ==================== ====================
Setup, func SS                   +77.0 ps             +77.0 ps
Hold, shift FF                   +9.4 ps              +9.4 ps
IR drop VDD / VSS                1.78% / 1.05%        1.78% / 1.05%
Die                              177.714 x 230.310 um 177.714 x 230.310 um
Mutants, all / control           26 of 30, 16 of 20   26 of 30, 16 of 20
================================ ==================== ====================

Own checks on the same database
-------------------------------

``make checks check-floorplan`` in the same checkout, after the sign-off::

    scan-shift: 16 chains, 938 to 939 flops, 15022 scan flops, 64 bits each, 0 failing: PASS
    reset-unknown: 12_final, 20 control outputs over 938 cycles, 0 unknown, 0 not low in reset: PASS
    skew: axi_clk 4.3 ps over 107 sinks, clk 51.1 ps over 14935 sinks, 0 unclocked, limit 80 ps: PASS
    vt-share: 527 SLVT of 71735 standard cells (0.7%), limit 32%: PASS
    outputs-registered: 536 of 536 outputs from a flop (20 through a reset gate): PASS
    check_floorplan: all passed

The floorplan check reads the placed database of the same flow run
(``7_place.odb``), the others the final one.

Open after this run
-------------------

The eight surviving mutants of r06 survive here too, since neither the RTL
nor the bench changed. Their tests and arguments are recorded in
``m01_surviving_mutants.rst`` and counted in the next whole run.
