r02: first route to GDS and first whole sign-off
================================================

This run took the placed database through the clock tree, global and
detailed routing, the routed ECO, fill, the GDS merge and the views, with
the macro stacks 1 um apart (r01). The flow from floorplan to views took
3 min 27 s on 8 threads. The whole sign-off run took 48 minutes and peaked
near 20 GB.

Flow figures
------------

===================================== ==================
Figure                                Value
===================================== ==================
Clock tree latency at SS (estimate)   237 to 258 ps
Clock tree skew at SS (estimate)      21 ps
Hold buffers, clock tree stage        4,112
Global route overflow                 none (4 edges over the adjusted capacity, with free tracks)
Router markers after detailed route   0
WNS at SS, flow extraction            +140 ps
Hold at FF, flow extraction           +13.9 ps
Utilization (cells, taps, macros)     47.4%
===================================== ==================

Sign-off
--------

Every layout and timing check passed. The lines that matter::

    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    figures: setup_slack_ns=0.14651 hold_slack_ns=0.012745 ... wire_length_um=5.0085e+05

======================= =========== ===========
Figure                  Flow        Sign-off
======================= =========== ===========
Setup slack, SS         +140 ps     +146.5 ps
Hold slack, FF          +13.9 ps    +12.7 ps
Clock skew              21 ps       44.9 ps
Clock slew (typical)                35.6 ps
Port register skew                  11.5 ps
Utilization             47.4%       47.2%
======================= =========== ===========

The flow's slack lies within 7 ps of the sign-off's, so the flow's two-corner
sessions (SS for setup, SS and FF for hold) and its extraction can be trusted
for the next rounds.

The run failed on checks outside the layout:

* ``bench``, ``coverage``, ``mutants`` and ``gatesim``: the virus, latency,
  core-reset, register-port-reset and register tests fail on the RTL, and the
  netlists, synthesized before the bench's L2 model changed, fail as well.
* ``power`` and ``ir`` could not run, because the virus workload fails on the
  final netlist (9,147 errors). No drop figure exists yet.
* ``goals``: the bench prints no micro-TLB or second-level latency figure.
* ``structure``: four register-port address bits (``axi_awaddr[1:0]`` and
  ``axi_araddr[1:0]``) are unread. They select no register, since the
  registers are 32 bits wide, and they are now listed under ``[[allow]]``.

Not checked
-----------

The rows for these misses could not go into ``signoff/pending`` because the
bench keeps its own ``tb/pending``, and the sign-off command refuses two
lists. IR drop is unmeasured.
