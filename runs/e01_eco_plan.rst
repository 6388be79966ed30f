e01: plan of the functional ECO for revision 1.2
================================================

Revision 1.2 adds the FAULT_RETRIED bit of ``STATUS`` and changes ``VERSION``
to 0x0001_0001 (``doc/interface.rst``). Release 1.1 is frozen, so the change
is made on a copy of its routed final database (run r20) with the placement
kept. This record is the plan, written before the first ECO run, and it sets
the ECO's goals in ``signoff/spindletree_mmu_eco1.toml``.

Where the change comes from
---------------------------

The patched RTL (``eco/rtl.patch``) is synthesized by the frozen synthesis
script. That netlist has 59,049 cells against the frozen 59,322, because the
synthesis maps the whole flat design again, so gate and net names do not
carry over. Only register names do. ``make eco-plan`` (``scripts/eco_diff.py``)
compares the two netlists register by register:

* Both netlists are simulated on 4,096 random patterns with the same values
  on their registers, input ports and macro outputs, and every net gets the
  pattern of values it carries.
* The next state of each register of the two units that the patch touches
  (the register file and the miss queue, 1,513 registers) is proved equal by
  a solver. Every other register is compared by its pattern, and the
  sign-off's ``equiv`` and ``rtl`` items prove the whole layout afterwards.
* Registers whose next state changed, and registers the frozen netlist lacks,
  get the cone in front of them copied from the patched netlist, up to the
  nets that the frozen netlist already has. Each such net is reused only
  after the solver proves it equal.

Result (``build/eco1/flow/reports/eco_plan.txt``):

================================ ======================================
Item                             Plan
================================ ======================================
Registers added                  ``u_registers.status_fault_retried``
Registers with a new next state  ``u_registers.read_data[0]`` (VERSION
                                 bit 0), ``u_registers.read_data[3]``
                                 (STATUS bit 3)
Logic cells added                24: 6 AO332, 4 AO32, 3 INV, 2 AND2,
                                 2 AND3, 2 OR4, AND5, AO221, AO33,
                                 NAND2, OR3
Cells added in all               25, before hold repair
Nets added                       25
Existing nets that gain a pin    56
Frozen gates left without loads  15 (the old cones of read data bits 0
                                 and 3), removed
Existing nets that lose a pin    43, 26 of them also gain one
Other endpoints changed          none (outputs, macro inputs)
================================ ======================================

The set gates read the miss queue's drain stage (its outcome register and
the in-order and fault-buffer-full terms), and the clear gates the register
port's held write offset, strobe and data. The two read-data bits are copied
with the part of the read multiplexer that the new synthesis shares between
them, which is why the cones hold 24 gates and not the handful that the RTL
adds.

Placement, clock and scan
-------------------------

* Each new cell goes to the free site nearest the centre of the pins that it
  connects, so the set gates land beside the miss queue's drain logic, the
  clear, read and flop gates beside the register file, and the flop between
  its set gate and the read-data flops. Start cells are fixed while the new
  cells are legalized. Fill gives way and is put back afterwards.
* The flop takes the scan flop and the polarity that synthesis gives every
  register (a scan flop with the inverter behind its inverted output) and
  keeps its RTL name.
* Its clock comes from the nearest leaf buffer of ``clk`` that has no clock
  gate between it and the clock pin: not an ``axi_clk`` leaf, not a leaf
  behind a synthesis clock gate, and not a macro leaf.
* It joins the easternmost of the two 938-flop scan chains at the point
  nearest to it, so the chains stay at 938 to 939 flops.

Goals
-----

The goals are maximums, with the reason for each allowance:

================== ===== ====================================================
Figure             Goal  From
================== ===== ====================================================
``cells_added``    35    25 cells of the plan, up to 10 hold or repair
                         buffers on the new paths (the scan input of the
                         new flop and the short set path are the likely ones)
``cells_removed``  20    15 dead gates, up to 5 repair or hold buffers that
                         fed only them
``cells_moved``    0     the placement is frozen
``nets_rerouted``  125   25 new nets, 73 existing nets that gain or lose a
                         pin, the scan neighbour, scan enable and clock leaf
                         nets, and two nets for each hold buffer
================== ===== ====================================================

The release-1.1 goals stay: 66,000 placed cells and 34.0 mW of virus power.
The die keeps the release-1.1 outline, which the locked die-area goal now
holds to 39,200 to 39,610 um2.
