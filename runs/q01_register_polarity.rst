q01: inverters behind the QN-only flops
=======================================

The kit's scan flops (SDFH) and the plain flops that synthesis may use
(DFFHQN) have only an inverted output. Synthesis keeps every RTL register,
under its name and with the RTL's value stored, so that equivalence can be
proved register by register. Where logic reads the true value, it then needs
an inverter behind QN. Release 1.0 synthesized 11,310 of them, 10,854 in the
final netlist (15% of its cells). In its synthesized netlist 5,346 flops feed
only an inverter and 5,963 an inverter and other logic. The inverters drive
about 36,600 logic pins, 7,020 flop D pins, 941 macro pins and 203 ports.

The attempt
-----------

Synthesis can absorb these inverters only where a register may store the
complement, so that QN carries the RTL's value. Every setting that keeps
registers for the proof also keeps their polarity: with register keeping and
without the same-polarity rule the netlist was byte for byte that of release
1.0, and the other keep settings each left all 15,026 registers storing their
own value. The one attempt was therefore the free register policy alone,
built through the whole flow of release 1.0 (run q01).

========================================= ============== ==============
Figure                                    r10            q01
========================================= ============== ==============
Standard cells at synthesis               59,817         55,758
Registers (storing the complement)        15,026 (0)     14,912 (2,227)
Inverters behind QN, synthesis and final  11,310, 10,854 8,108, 7,715
Placed cells, final                       71,258         67,657
Hold buffers, repair buffers, final       5,910, 3,932   5,316, 4,644
Cells and macros (um2)                    19,057         18,901
Setup and hold, flow (ps)                 +113.8, +15.2  +98.6, +11.9
========================================= ============== ==============

Part of the gain is not polarity: the free policy also rebuilds logic between
registers (about 620 cells) and drops 114 register bits that are constant
after reset.

The proofs
----------

* CI's equivalence proof (RTL against the placed netlist, registers not
  paired one to one) passed: ``Verdict: EQUIVALENT (exit 0)``.
* The sign-off's ``equiv`` (final netlist against the synthesized one)
  passed: ``PASS  equiv        6 of 6 items passed, 113 s``.
* The sign-off's ``rtl`` (final netlist against the RTL) failed:
  ``FAIL  rtl          3 of 6 items passed, 919 s``.

The ``rtl`` check pairs registers by name from matching start states. A
register that keeps its name but stores the complement is compared as if it
held the same value, so the next state of 13,195 of 14,807 registers, 78
outputs and 350 macro inputs differ in its list of unproved points, and the
ten dropped constant bits have no partner. Of the failing registers, 2,194
store the complement and most of the rest read one through their data or
their clock gate's enable. Listing these modules as retimed would move them
onto random simulation, which is a weaker check, so that was not done.

Decision
--------

The sign-off's register-by-register check cannot follow registers that store
the complement, so the inverters stay and synthesis keeps each register's
polarity. About 3,100 of the 10,854 inverters (and 4,000 cells at synthesis)
are the price of that proof. The plan says so under its cell count.
