e02 and e04: the functional ECO runs
====================================

Two ECO runs on a copy of release 1.1's routed database (run r20's DEF,
rebuilt byte for byte) decided how revision 1.2 is made. Both used the plan of
``runs/e01_eco_plan.rst`` and the goals it set. The release run r21 repeats
the second from a clean checkout (``runs/r21_release.rst``).

e02: the copied cones
---------------------

Commit ``76c566b``, with the stage already taking a buffered signal from a
copy that is routed again anyway (the first of e04's stage changes, then not
yet committed), ECO folder ``build/eco1``. The change list copied the
cones of read-data bits 0 and 3 from the patched netlist (24 gates and the
new flop) and removed the 15 gates of the old cones. The ECO stage took 75
seconds on 8 threads. Equivalence of its netlist with the patched RTL:
EQUIVALENT. The own checks and the floorplan check on its database passed.
Its whole sign-off, with the ECO configuration, ran in 46 minutes and ended
``SIGNOFF FAIL spindletree_mmu_eco1: 28 passed; failed: goals, record``:

* ``goals``: ``nets_rerouted`` 126, against the plan's 125. The sign-off
  counts the 15 nets removed with the dead gates, which the plan had not
  counted, and 10 nets that the router moved without a change of pins.
* ``record``: ``runs/signoff.csv`` had no row for the ECO configuration yet,
  which only a run with ``--record`` writes (the release run does).
* Every other item passed: ``frozen`` (with the 15 removed gates listed as
  its exceptions), ``equiv``, ``rtl``, ``slack``, ``clocks``, ``drc``,
  ``lvs``, ``ir``, ``power`` and the rest.

Reading its views (``runs/e03_views.rst``) showed two costs that the change
does not need:

* The scan input of the new flop was taken from a flop whose output also
  drives ``mem_req_compare[42]``, so that port's clock-to-output grew by
  105 ps at SS through 120 um of new scan wire.
* The new gates that read the core reset were joined to the root net of the
  reset's buffer tree, which lengthened every core reset path by 44 ps.

e04: joining gates and nearer copies
------------------------------------

Commit ``07bd9bc``, ECO folder ``build/eco1dev``. Three changes, each aimed
at one of e02's findings:

* The plan looks for one gate that joins the old data cone with the missing
  term. The random patterns cannot show the difference of a wide decode, so
  the solver gives 16 patterns that do, and both netlists are simulated on
  them to choose the candidates that it then proves. Read-data bit 0
  (``VERSION``) keeps its cone and gains an OR gate with a term copied from
  the patched netlist. No such gate was proved for bit 3, which still takes
  its copied cone. Dead gates fall from 15 to 7.
* A signal that repair buffered into a tree is taken from the copy nearest
  the new cell, unless a copy is routed again anyway.
* The flop joins the chain where the scan net drives no port.

Its frozen check passed with ``cells_added`` 26, ``cells_removed`` 7,
``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 111, against the
goals of 35, 20, 0 and 125. Equivalence: EQUIVALENT. Own checks and the
floorplan check passed on its database. The new flop joined chain 15 between
two walker flops (129 um of scan wire) and hangs on ``clkbuf_leaf_117_clk``.

Figures against r20
-------------------

The figures of e02 are its sign-off's. Those of the released ECO are in
``runs/r21_release.rst``.

========================= ============= =============
Figure                    r20           e02
========================= ============= =============
Cells added               (start)       25
Cells removed             (start)       15
Cells resized             (start)       0
Cells moved               (start)       0
Nets rerouted             (start)       126
Placed cells              63,846        63,856
Cell area (um2)           10,479        10,481
Utilization               47.4%         47.4%
Setup, func SS (ps)       +66.0         +65.9
Setup, shift SS (ps)      +1,544.8      +1,544.8
Hold, func FF (ps)        +3.8          +3.8
Hold, shift FF (ps)       +2.9          +2.7
Clock skew (ps)           45.1          45.2
Scan chains (flops)       938 to 939    938 to 939
IR drop, VDD              1.70%         1.70%
Virus power (mW)          32.07         32.08
DRC, LVS                  clean         clean
Router violations         0             0
Frozen check              (start)       ports, pins, pin order,
                                        outline pass; placement
                                        passes with the 15 removed
                                        gates as exceptions
========================= ============= =============

Bench cases
-----------

The new cases in the faults, registers, reset_core and reset_axi runs were
each seen to fail on the unpatched RTL and on wrong variants of the patched
RTL, made in a scratch copy and run with the final bench:

==================================================== =====================================
Wrong RTL                                            Caught by
==================================================== =====================================
unpatched ``rtl/`` (``VERSION`` 0x0001_0000, no bit) all four runs
bit also set by a retry for a full miss queue        faults (``fault_retried_not_for_full_miss_queue``), reset_core
clear without ``wstrb[0]``                           registers
clear without ``wdata[3]``                           registers
clear at any offset                                  registers
register-port reset clears the bit                   reset_axi
``VERSION`` unchanged                                registers, reset_axi
set pulse sampled on ``axi_clk``                     faults (``fault_retried_on_each_axi_clk_phase``)
whole flop on ``axi_clk``                            faults, registers, reset_axi
set on any drain                                     faults, registers, reset_core
set on recorded faults too                           faults, reset_core
core reset does not clear the bit                    reset_core
==================================================== =====================================

A clear that wins over a set at the same edge passes, as it should: the pins
cannot aim a set and a clear at one edge, and the specification leaves their
order free there.
