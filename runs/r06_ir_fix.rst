r06: static IR drop fixed at the macro power and the grid
===========================================================

r04 failed static IR at 8.50% on VDD and 6.94% on VSS against 2.4%, worst
at the miss-queue register files. Two causes were found and both were fixed
on the frozen RTL. The flow was rebuilt from a clean synthesis, and r06 is the
third whole sign-off run.

Cause
-----

* Macro power was counted twice. The sign-off adds ``power.macro_mw`` to each
  macro instance on top of the power in its Liberty view. The kit's fakeram
  and fakeregfile views carry placeholder power tables (4.7 mW for each
  register file, 2.4 mW for each SRAM in the virus run), so 54.3 mW of the
  72.1 mW was macro power, against 16.0 mW from the specification's figures.
  The register column alone drew about 22 mW.
* The grid over the register column was weak. The four register files stand
  in one 8.4 um column, which the core pitch crosses with one M5 strap of
  each net, and the M9 strap that leaves the source at (47.5, 150) carried
  10.6 mA.

Fix
---

* ``scripts/strip_macro_power.py`` writes a copy of each macro's Liberty view
  without its ``internal_power``, ``leakage_power`` and
  ``cell_leakage_power`` entries, timing untouched, into ``build/liberty/``.
  ``make signoff``, ``early`` and ``ci-signoff`` build these copies, and each
  ``[[macro]]`` in ``signoff/spindletree_mmu.toml`` names them under ``lib``.
  The specification's figures now replace the views' power instead of adding
  to it.
* The register files and the walk-cache macros have a grid of their own:
  M5 at a 2.16 um pitch, M6 (0.288 um) and M7 (0.544 um) at 4.32 um, joined
  to the M4 supply pins and to the M8 mesh.
* The M8 and M9 straps are 2.0 um wide instead of 1.6 um, at the same
  10 um pitch. The strap centres did not move, so the source points in
  ``[power]`` still lie on them.
* The ECO hold margin went from 5 to 10 ps, because hold at FF was +7.5 ps
  at r04's sign-off.

A first build (r05) had the macro grid on M5 and M6 only. Its sign-off
``--only power,ir`` read 2.29% on VDD, worst at the fault buffer, and 1.03% on VSS. The core's
VDD M7 straps stand at x = 50.7 and 61.5 um, just outside the register
files' M6 straps, so the VDD side of the column reached M7 through a single
via array. Carrying the macro grid up to M7 (r06) moved the worst VDD point
off the macros. The vectorless estimate (``make ir-estimate``) read 2.00% /
1.86% on r04, 3.25% / 1.53% on r05 and 1.67% / 1.52% on r06.

The power and ir checks run alone on r06::

    PASS  power        3 of 3 items passed, 603 s
    PASS  ir           2 of 2 items passed, 1104 s
    figures: power_mw=33.936

The worst VDD point is now a clock buffer on the north edge at (158.3,
229.2) um, 12.4 mV down. The register files are 7 to 9 mV down, and the
largest segment currents are 4.1 mA on VDD and 4.4 mA on VSS.

Results
-------

The whole sign-off run on r06 (``make signoff``, 54 minutes from a clean
synthesis, of which the run took about 50) ended in ``SIGNOFF PASS``, with 28
checks passed and frozen, antenna, rebuilt, levels, faults and record not
applicable. Its figures went to ``runs/signoff.csv``. The ir lines::

    PASS  ir           2 of 2 items passed, 2151 s
            drop/VDD: 1.7784 % (at most 2.4), 12.4 mV at clkbuf_macro_1 (158.274, 229.23)
            drop/VSS: 1.0534 % (at most 2.4), 7.37 mV at clkbuf_macro_6 (144.828, 228.96)

=================================== ============ ============
Figure                              r04          r06
=================================== ============ ============
Macro power at the virus            54.3 mW      16.1 mW
Power at the virus                  72.1 mW      33.9 mW
IR drop, VDD                        8.50%        1.78%
IR drop, VSS                        6.94%        1.05%
Largest grid segment current        10.6 mA      4.4 mA
Setup slack, SS (func)              +61.6 ps     +77.0 ps
Hold slack, FF (worst mode)         +7.5 ps      +9.4 ps (shift), +10.8 ps (func)
Clock skew / slew                   35 / 37 ps   35 / 37 ps
Port register skew                  10.4 ps      10.1 ps
Placed cells                        71,118       71,735
Utilization                         47.5%        47.6%
Router markers, DRC, LVS            0, pass      0, pass
=================================== ============ ============

The macro power of r06 is the specification's 16.0 mW plus 0.06 mW of
switching on the macros' output pins, which stays in the sign-off's count.
The flow's own figures on r06 were +63 ps of setup at SS and +13.4 ps of hold
at FF after the ECO. ``make ci-flow`` passed on r06 (floorplan check all
passed, equivalence proven, early sign-off 5 of 5), and so did ``make
checks`` (scan shift, reset, skew 51.1 ps against 80, SLVT 0.7%, registered
outputs).

The overflow column of ``runs.csv`` counts the edges in the global router's
congestion report (r04 had 8 by the same count). None of them reached
detailed routing, which ended with 0 markers.

Open
----

* The power figures rest on the kit's abstract SRAM and register-file
  models and the specification's per-macro figures, so the drop is an
  estimate, as the sign-off notes.
* The drop holds 3% at 1.25 times the virus power only as a linear scaling
  of the 2.4% limit. No run at 1.25 times the workload was made.
* Hold at FF is the thinnest margin at +9.4 ps, in shift mode on
  ``axi_wstrb[0]`` to ``u_registers.write_strobe[0]``. A top that flattens
  this block can lose 4 to 6 ps of it.
