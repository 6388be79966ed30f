r23: the fixed scan order from a fresh clone
============================================

Run r23 built commit ``debe212`` (the scan order that moves only the port
buffer and checks every other source) from a fresh clone with an empty
``build/``, at eight threads, from synthesis to GDS. Its final DEF is the one
whose SHA-256 the release commits (``flow/base_def.sha256``, commit
``7e9d4d0``)::

    b1a0402f97997cae3a67c69b4627d207bfd9f3b8233e70bc7e613eceb6569508  build/flow/results/12_final.def

Flow figures
------------

From the layout tool's own timing and the stage logs:

================================= =========================================
Figure                            r23
================================= =========================================
Setup, function mode, SS          +41.3 ps
Hold, function mode, FF           +5.26 ps
Standard cells                    64,687 (1,470 of them spares)
Hold buffers                      881, 42 of them on scan inputs
Repair buffers                    1,309
Global-route overflow             6 edges after the first pass
Router markers                    0
Design area                       18,494 um\ :sup:`2`
================================= =========================================

The scan order's step to a later leaf fell from 2,231 to 162 steps over the 16
chains (the plan's section "Test" compares it with run r22n, the same base
stitched by position).

Own checks
----------

Run on the final database, all passed:

* scan shift: 16 chains of 938 and 939 flops, 15,023 scan flops;
* four-state reset: no control output unknown after reset;
* skew: 53.8 ps over ``clk``'s sinks, limit 80 ps;
* Vt share: 2.3% SLVT;
* registered outputs: 536 of 536, the farthest flop 247.4 um from
  ``scan_out[10]``;
* floorplan check on the final database with the spare items in leaf mode:
  reach (farthest site 16.69 um from a cluster), mix (105 clusters, 1,470
  cells), inputs on the tie nets, open outputs, no spare in a chain, every
  spare flop on an ungated leaf of ``clk``.

Routed trial
------------

``signoff run signoff/spindletree_mmu.toml --only
equiv,rtl,structure,constrained,crossings,gatesim,clocks,lvs --out
build/signoff/trial_routed`` ran on the routed database. ``structure``,
``crossings`` and ``equiv`` had passed when the machine that ran it was shut
down, and the rest of the trial, its report and its build folder were lost
with it. The trial's items were then run in full by the release run's whole
sign-off (``runs/r24_release.rst``), which builds the same DEF.

Not run
-------

No whole sign-off was run on r23. Its remaining routed-trial items
(``rtl``, ``constrained``, ``gatesim``, ``clocks``, ``lvs``) have no result of
their own.
