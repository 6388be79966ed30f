r04: second whole sign-off and the IR miss
==========================================

The RTL grew from 55,763 to 59,489 cells at synthesis between r02 and r03,
and the final utilization rose to 48.6%. The outline was re-derived from
11,500 um2 of placed cells (core 40,053 um2, die 177.7 x 230.3 um), and the
flow ran again from the floorplan. The bump sites and the M9 strap offsets
did not move, so the power source points stayed on their straps.

=================================== ========== ==========
Figure                              r02        r04
=================================== ========== ==========
Cells at synthesis                  55,763     59,489
Placed cells (sign-off)             67,467     71,118
Utilization (sign-off)              47.2%      47.5%
Setup slack, SS (sign-off)          +146.5 ps  +61.6 ps
Hold slack, FF (sign-off)           +12.7 ps   +7.5 ps
Clock skew / slew (sign-off)        45 / 36    35 / 37
Port register skew (sign-off)       11.5 ps    10.4 ps
Router markers, DRC, LVS            0, pass    0, pass
Power at the virus                  not run    72.1 mW
IR drop, VDD / VSS                  not run    8.50% / 6.94%
=================================== ========== ==========

The sign-off verdict was FAIL on bench, coverage, mutants, gatesim and ir.
All layout and timing checks passed, and the goals (3.40 translations per
ns, 4 and 9 cycles of latency) passed. The first four belong to the RTL and
the bench. The ir lines::

    FAIL  ir           0 of 2 items passed, 1859 s
            fail drop/VDD: 8.496 % (at most 2.4), 59.5 mV at u_miss_path.u_miss_queue.u_payload_low.u_macro (54.279, 145.104)
            fail drop/VSS: 6.9404 % (at most 2.4), 48.6 mV at u_miss_path.u_miss_queue.u_payload_high.u_macro (54.279, 162.144)

Diagnosis
---------

* Of the 72.1 mW, 54.3 mW is macro power. The sign-off counts each macro's
  Liberty power and adds the ``macro_mw`` figure on top. The register files
  carry 4.7 mW each in their Liberty views, so the register column (four
  register files in one 8 um column) draws about 22 mW, against 2.8 mW in
  the specification's figures.
* Over each register file the grid has one M5 strap of each net, two M6
  crossings and no M7 strap, so the column's current crowds into a few vias.
  Its pins sit 30 mV below the cells around them.
* The standard cells in the north half, where all twelve macros stand, drop
  25 to 35 mV, and those in the south half 5 to 15 mV. The largest segment
  current is 10.6 mA on the M9 VDD strap that leaves the source at (47.5,
  150), and M9 counts 0.401 ohm a square.

A vectorless estimate in the flow (``make ir-estimate``), with the macros
held to the specification's figures, read 2.0% at 57 mW. The difference from
the sign-off is the macro power and where it enters the grid, which the
estimate does not model like the sign-off does.

Next run
--------

No fix went into this run. The grid needs, in this order:

* a macro grid with its own M5, M6 and M7 straps over the register column and
  the walk cache, at a pitch that gives each M4 supply pin several vias, with
  the cut pitches that the deck accepts;
* M8 and M9 at their 2.0 um maximum width, or at a 5 um pitch for each net
  with 1.5 um straps, which puts three straps of each net under every pad, and
  the source points re-derived for that;
* a decision on the register files' Liberty power, which the sign-off adds to
  the specification's ``macro_mw`` figures.

Pending rows
------------

``signoff/pending`` holds the two ir items and the mutant score. The bench
and gatesim items of this run were traced to the bench and the register
port, which changed after it, so they have no rows until a run shows them
again.
