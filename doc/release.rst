Releases
========

Release 2.4
-----------

Release 2.4 of Spindletree-MMU is revision 1.5 of the RTL on every product:
the base at 850 MHz and at the 1 GHz grade, the compact derivative and the
large-TLB derivative at 850 MHz. Revision 1.5 mends one fault that the three
products shared. A register write with one part taken at the first
``axi_clk`` edge after the core's internal reset asserts must be answered
with SLVERR and lose its effect (interface specification, section "Core
reset alone"). In the shortest core reset, with the pin low for three edges
and edge A + 2 not an ``axi_clk`` edge, that edge is the only ``axi_clk``
edge inside the internal reset. Revision 1.4 marked a write lost only for
parts held before that edge, so a write whose other part was taken after
release was performed and answered OKAY. All three products were laid out
again from synthesis with the outlines, macro rows, pins, bumps, grid and
flow of release 2.3.1; no ECO was used. ``VERSION`` reads 0x00010005.

What changes and why
~~~~~~~~~~~~~~~~~~~~

* Register port (``rtl/mmu_registers.sv``). ``write_lost`` counts the write
  parts taken at the ``axi_clk`` edge that sees the core reset as well as
  the parts held before it, and ``read_lost`` does the same for a read
  address. A write or read with any part taken at the first ``axi_clk`` edge
  after the core's internal reset asserts is now answered with SLVERR (read
  data 0) at both phases of ``clk_axi_en`` and has no effect. Revision 1.4
  already answered a read, or a write with both parts, taken at that edge
  with SLVERR, because its request reached the core while the core was still
  in reset; the read side's change makes that hold without relying on it.
* ``VERSION`` reads 0x00010005. The pins, the fault records and every other
  register are unchanged.
* Interface specification. The section "Resets" now names the register
  port's exception to its rule that nothing is taken from edge A + 2 on a
  port whose logic is in reset: in a core reset alone the register port may
  take a transfer at the first ``axi_clk`` edge after the internal reset
  asserts, and answers it with SLVERR, as the section "Core reset alone"
  states.
* Verification. The testbench's ``reset_core`` test adds the shortest core
  reset at both ``clk_axi_en`` phases, with a write whose address is taken at
  that first edge and its data after release, the reverse, and a write with
  both parts and a read taken at that edge; it checks the response codes,
  read data 0 and that each write's register keeps its reset value. On the
  revision 1.4 register file it fails on the two split writes on the phase
  with A + 2 between ``axi_clk`` edges (``runs/r67_revision_1_5.rst``). The
  bench's general response check now demands SLVERR for a first part taken
  at that edge as well.

Release 2.4 is built from commit ``b33ab7e``. Its release run r68 was a
``make signoff`` from a fresh clone with an empty ``build/``
(``runs/r68_release.rst``), which exited 0 in 76 minutes. It built the three
products, found each final DEF equal to its new committed checksum
(``35a06847...``, ``ca6b526e...``, ``2ef791f6...``; each checksum refuses a
changed DEF), found both derivatives' abstracts equal to the base's pin by
pin, checked the IR sources against the final DEFs, and ran the own checks
and the floorplan check on the three databases, which all pass: the base at
47.90% of its core, the compact derivative at 60.04% and the large-TLB
derivative at 47.64%. All four whole sign-offs passed::

    SIGNOFF PASS spindletree_mmu_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spindletree_mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spindletree_mmu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spindletree_mmu_large_tlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The pins, abstracts, outlines, bumps and grid are those of release 2.3.1,
and the views differ from release 2.3.1's only in their figures and
reference pins (``doc/integration.rst``). ``tb/pending`` is the locked file
as it stands and lists no item.

Figures
~~~~~~~

Release 2.4 against release 2.3.1 (runs r65 and r66), from the sign-offs of
r68 and the own checks of r68:

=========================== ============== ============== ============== ============== ============== ==============
Figure                      Base 850 MHz   Base 1 GHz     Compact        Large-TLB      Base 1 GHz,    Large-TLB,
                            2.4            2.4            2.4            2.4            2.3.1          2.3.1
=========================== ============== ============== ============== ============== ============== ==============
Setup, function mode, SS    +229.5 ps      +53.5 ps       +91.3 ps       +71.6 ps       +51.8 ps       +50.5 ps
Hold, FF                    +5.5 ps        +5.5 ps        +7.6 ps        +8.9 ps        +6.9 ps        +6.0 ps
Max slew, SS                293.2 ps       293.2 ps       289.6 ps       262.4 ps       285.6 ps       met
Port skew                   20.2 ps        20.2 ps        16.1 ps        32.7 ps        24.8 ps        21.0 ps
IR VDD, VSS (estimate)      1.68%, 1.40%   1.98%, 1.65%   1.96%, 1.67%   2.21%, 1.91%   2.10%, 1.65%   2.21%, 2.33%
Virus power (estimate)      32.60 mW       38.34 mW       32.56 mW       42.38 mW       38.24 mW       42.61 mW
Utilization                 47.90%         same           60.04%         47.64%         47.82%         47.67%
Placed cells                65,416         same           65,445         66,341         65,746         66,028
SLVT cells (own check)      2,801 (4.3%)   same           604 (0.9%)     636 (1.0%)     941 (1.4%)     619 (0.9%)
Mutants                     29/30, 19/20   29/30, 19/20   29/30, 19/20   29/30, 19/20   29/30, 19/20   29/30, 19/20
=========================== ============== ============== ============== ============== ============== ==============

Release 2.3.1's base read +227.8 ps at 850 MHz and its compact derivative
+80.6 ps, 299.0 ps of slew and IR 1.91% and 1.37%. The new netlist moved
the base from 47.82% to 47.90% of its core, within the 48% target, with
2,801 SLVT cells against 941 (4.3% against the 32% limit). They come in at
global placement (2,797 in its database) and stay through the clock tree
(2,776) and routing; the derivatives at 850 MHz keep about 600 after the
tree. Why the new netlist needed more of them at the base's 1 GHz placement
was not traced. The workload gives 3.4014 translations per ns at 850 MHz
and 4.0 at 1 GHz in every window, with hit latencies of 4 and 9, on all four
configurations.

Open
~~~~

* The bench's stamps of a transfer run one cycle behind its monitor's edge
  count, because of the order in which the simulator runs two processes at
  one clock edge. The new case and the general response check rely on that
  order in Verilator; another simulator could shift their bounds by one.
* ``make signoff`` still runs the large-TLB sign-off beside the 1 GHz
  grade's while the own checks run. In r68 the machine's used memory peaked
  at 41.9 of 47 GB there and nothing was stopped; in r61 and r65 the
  out-of-memory killer stopped a sign-off at that point.
* Release 2.3.1's other open items stand: the fill rule does not compare the
  frame; mutants 25 and 103 survive; the compact derivative's port 3 logic
  median lies 5.8 um above its band (the base's four ports now lie in their
  bands); the large-TLB derivative departs from the memory list; the power
  and IR figures and the SRAM timing are estimates. The compact derivative's
  models no longer read ``req3_valid``'s hold below the flat block.


Release 2.3.1
-------------

Release 2.3.1 closes the two items that release 2.3 left open, with the
revision 1.4 RTL unchanged. Both came from the flow:

* The compact derivative's max slew. Both modes' constraints hold
  ``test_mode`` by case analysis, so the layout timer gave the nets behind it
  no slew and no stage repaired them, while sign-off judges every net. On
  the compact derivative one ``test_mode`` net (``_026612_``, an INVx1 with
  a load 81 um away) reached 350.4 ps at SS. A new routed stage,
  ``11_eco_electrical`` (``flow/eco_electrical.tcl``), reads each product's
  routed database with ``test_mode`` free and repairs any slew or capacitance
  limit it finds there on the routed wires. On the compact derivative it
  swapped that inverter to SLVT (one cell); on the base and the large-TLB
  derivative it found nothing and saved the database unchanged.
* The base's utilization. The base's routed ECO now gives setup slack above
  a 30 ps aim back for area. That took 85 um\ :sup:`2` off, from 48.04% to
  47.82% of the core, for 7.5 ps of setup slack at 1 GHz in the layout timer
  (``runs/r63_test_pins_and_recovery.rst``). The derivatives' windows are
  two-sided, so they recover nothing.

The base's final DEF is now ``5e1dfab0...`` and the compact derivative's
``5fe50325...``. The large-TLB derivative's DEF is unchanged
(``7013a733...``), so its release 2.3 sign-off (r62) holds for it. The pins,
abstracts, outlines, bumps and grid are the same as in release 2.3, and
``tb/pending`` is gone.

Release 2.3.1 is built from commit ``166c02e``. Its release run r65 was a
``make signoff`` from a fresh clone with an empty ``build/``
(``runs/r65_release.rst``). It built the three products, found each final
DEF equal to its committed checksum (each checksum refuses a changed DEF),
found both derivatives' abstracts equal to the base's pin by pin, checked the
IR sources against the final DEFs, and ran the own checks and the floorplan
check on the three databases, which all pass: the base at 47.82% of its core,
the compact derivative at 60.00% and the large-TLB derivative at 47.67%.
Three of the four whole sign-offs passed in r65::

    SIGNOFF PASS spindletree_mmu_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spindletree_mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spindletree_mmu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The machine's out-of-memory killer stopped the large-TLB derivative's
sign-off, which ran beside the 1 GHz grade's and the own checks, so ``make
signoff`` exited 1 with every other part passing. That derivative's DEF is
the one that passed whole in release 2.3 (r62), on the same RTL, testbench
and configuration. Run r66 ran its sign-off whole again on r65's build, and
it passed with release 2.3's figures (``runs/r65_release.rst``)::

    SIGNOFF PASS spindletree_mmu_large_tlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
~~~~~~~

Release 2.3.1 against release 2.3 (runs r61 and r62), from the sign-offs of
r65 and the own checks of r65:

=========================== ============== ============== ============== ============== ============== ==============
Figure                      Base 850 MHz,  Base 850 MHz,  Base 1 GHz,    Base 1 GHz,    Compact, 2.3   Compact, 2.3.1
                            2.3            2.3.1          2.3            2.3.1
=========================== ============== ============== ============== ============== ============== ==============
Setup, function mode, SS    +234.6 ps      +227.8 ps      +58.6 ps       +51.8 ps       +80.6 ps       +80.6 ps
Hold, FF                    +6.9 ps        +6.9 ps        +6.9 ps        +6.9 ps        +6.6 ps        +6.6 ps
Max slew, SS                met            285.6 ps       met            285.6 ps       350.4 ps       299.0 ps
Port skew, SS               24.7 ps        24.8 ps        24.7 ps        24.8 ps        27.8 ps        27.5 ps
IR VDD, VSS (estimate)      1.78%, 1.40%   1.78%, 1.40%   2.10%, 1.65%   2.10%, 1.65%   1.91%, 1.37%   1.91%, 1.37%
Virus power (estimate)      32.62 mW       32.51 mW       38.37 mW       38.24 mW       32.59 mW       32.59 mW
Utilization                 48.04%         47.82%         same           same           60.00%         60.00%
Placed cells                65,751         65,746         same           same           65,024         65,024
Vt mix, SLVT, LVT           989, 8,038     941, 7,545     same           same           775, 3,902     776, 3,902
Mutants                     28/30, 19/20   29/30, 19/20   28/30, 19/20   29/30, 19/20   28/30, 19/20   29/30, 19/20
=========================== ============== ============== ============== ============== ============== ==============

The mutants of release 2.3 were run on the testbench of its build commit;
release 2.3.1's testbench has the pseudo-LRU test that kills mutant 31. The
base's recovery slowed some port drivers: every port budget still holds, and
the thinnest 1 GHz port setup is +31.8 ps at ``xlt1_ready`` in flat timing
(``doc/integration.rst``). The workload gives 3.4014 translations per ns at
850 MHz and 4.0 at 1 GHz in every window, with hit latencies of 4 and 9.

Open
~~~~

* ``make signoff`` exited 1 in r65 only because the out-of-memory killer
  stopped the large-TLB sign-off, which passed whole when run again (r66).
  The release target still runs a large-TLB sign-off beside another while
  the own checks run, which this machine's memory did not always hold.
* Release 2.3's other open items stand: the fill rule does not compare the
  frame; mutants 25 and 103 survive; the base's port 0 lies 0.5 um above its
  band and the compact derivative crosses ports 1 and 3; the compact
  derivative's models read the hold at ``req3_valid`` 3.5 to 6.0 ps below
  the flat block; the large-TLB derivative departs from the memory list; the
  power and IR figures and the SRAM timing are estimates.


Release 2.3
-----------

Release 2.3 of Spindletree-MMU is revision 1.4 of the RTL on every product:
the base at 850 MHz and at the 1 GHz grade, the compact derivative and the
large-TLB derivative at 850 MHz. Revision 1.4 mends four faults that the
three products shared (a page streamed on one port never settled in its
micro-TLB, ``INV_COMMAND`` acted with ``wstrb[0]`` clear, ``COUNT_WALKS``
missed walks repeated from the context entry, and a write after a
register-port reset waited for the invalidation whose response the reset had
dropped), and shift mode now times ``scan_en``. All three products were laid
out again from synthesis with their outlines, macro rows, pins, bumps and
grid; no ECO was used. ``VERSION`` reads 0x00010004.

Release 2.3 is built from commit ``97f764b``. Its release run r61 was a
``make signoff`` from a fresh clone with an empty ``build/``
(``runs/r61_release.rst``). It built the three products, found each final
DEF equal to its new committed checksum (``89bb4d99...``, ``b38ca64a...``,
``7013a733...``; each checksum refuses a changed DEF), found both
derivatives' abstracts equal to the base's pin by pin, and ran the own
checks and the floorplan check on the three databases. The floorplan check
fails on the base's utilization, 48.04% against at most 48%, and on nothing
else. The base's whole sign-off at 850 MHz passed in r61::

    SIGNOFF PASS spindletree_mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other three sign-offs were stopped by the machine's out-of-memory killer
and are run again whole in r62 (``runs/r61_release.rst``). The large-TLB
derivative's passed::

    SIGNOFF PASS spindletree_mmu_large_tlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its setup fell to +50.5 ps (+91.9 ps in release 2.2), the worst path being
the 32-bit ``COUNT_WALKERS_BUSY`` increment, and its static IR rose to 2.21%
on VDD and 2.33% on VSS at 42.61 mW against the 2.4% limit, with every port
now held in its band. The compact derivative's sign-off failed on one item::

    SIGNOFF FAIL spindletree_mmu_compact: 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Five pins of net ``_026612_``, an INVx1 driving four loads over a long wire,
reach 350.4 ps of slew at SS against the 320 ps limit in both modes. The
routed repair does not size for slew, and no routed ECO was made in this
release, so the compact derivative is not signed off. ``tb/pending`` lists
the two items with their figure, and with it the configuration reads OPEN
(``signoff run ... --only lock,electrical`` in r62). Its other figures:
setup +80.6 ps, hold +6.6 ps in both modes, IR 1.91% and 1.37% at 32.59 mW.
The whole sign-off of the 1 GHz grade, run again in r62, passed::

    SIGNOFF PASS spindletree_mmu_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

What changes and why
~~~~~~~~~~~~~~~~~~~~

* Micro-TLB fill (``rtl/mmu_micro_tlb.sv``). A fill is not written when an
  entry of its page size already maps its address with the same W, U and D,
  for a 4 KB page or any 4 KB piece of a held 2 MB page. On revision 1.3 the
  entry that held the translation counted as free, became the victim, was
  written again and was masked out of the compare in its write cycle, so a
  page streamed every 1, 2, 4 or 8 cycles kept missing. The frame is not
  compared (run r55): comparing it cost 339 um\ :sup:`2` at synthesis and
  took the base to 48.9% utilization, and a fill with another frame for a
  held address follows only a page-table change without an invalidation,
  after which either translation may be used. A dropped fill still touches
  its victim in the pseudo-LRU tree, so the compare stays out of the tree's
  update (r58). The ordering document and the pipeline model follow the
  rule; a fourth model run streams three requests on one port and checks
  that a held page keeps its hit.
* ``INV_COMMAND`` acts only with ``wstrb[0]`` set (``rtl/mmu_registers.sv``).
* ``COUNT_WALKS`` adds the walk started and every walk repeated from the
  context entry in a cycle: a walk through cached levels whose entry is not
  present, or whose leaf would fault (``rtl/mmu_walker.sv``,
  ``rtl/mmu_miss_path.sv``).
* After a register-port reset that dropped an ``INV_COMMAND``'s response,
  other writes are answered at once; a new command that acts waits until the
  earlier one has completed, and ``STATUS[0]`` stays set until then.
* ``VERSION`` reads 0x00010004. The pins, the fault records and every other
  register are unchanged.
* Shift mode times ``scan_en`` (``constraints/shift.sdc``): the held pins'
  window of 3,000 ps late and 0 ps early from the mean clock arrival, in
  place of the case analysis, so setup and hold are checked at its 16,587
  scan enable and clock-gate test pins, and the shift-mode views carry its
  arcs. The flow already timed ``scan_en`` with that early arrival and a late
  arrival of 0 against the function-mode clock, so no stage changes for it.
* Flow. After global route the setup repair changes the cells of failing
  paths alone (``tools/hooks/setup_repair_options.tcl``, r57); there it had
  resized 10,145 cells for 3 failing ends.
* Large-TLB derivative. On the revision 1.4 netlist the placer put port 0's
  logic over port 1's pins, which the port-band check refuses. Each port's
  cells are now held in their own band during global placement
  (``flow/port_cells.tcl``, ``port_regions`` in ``flow/large_tlb.tcl``) and
  the regions are removed before the stage is saved. The base and the compact
  derivative are placed as before.
* Verification. Tests of each repair in the testbench, each seen to fail on
  revision 1.3: a page streamed every 1, 2, 4 and 8 cycles (``latency``), the
  specification's window with one page a port, 4 KB from empty micro-TLBs,
  4 KB across a command 3 of another ASID and 2 MB at random pieces, 8,000
  translations each (``workload``), ``INV_COMMAND`` with ``wstrb[0]`` clear
  and the command lengths (``registers``), ``COUNT_WALKS`` with repeated
  walks (``faults``) and writes after a register-port reset (``reset_axi``).
  A pseudo-LRU test kills a mutant that survived the first sign-off.

Figures
~~~~~~~

The base against release 2.0 (run r37), and the derivatives against releases
2.1 (r44) and 2.2 (r53), from the sign-offs of r61 and r62. The own skew and
the Vt mix come from the own checks of r61. Every throughput figure is the
workload's; the three new windows (one page a port from empty micro-TLBs,
across a command 3, and 2 MB pages at random pieces) read the same in every
configuration. The mutants are those of r61 and r62, on the testbench of
``97f764b``.

=========================== ================== ================== ============= ==================
Figure                      2.0, 850 MHz       2.3, 850 MHz       2.0, 1 GHz    2.3, 1 GHz
=========================== ================== ================== ============= ==================
Setup, function mode, SS    +225.7 ps          +234.6 ps          +49.7 ps      +58.6 ps
Setup, shift mode, SS       +1,487.3 ps        +1,575.9 ps        +1,487.3 ps   +1,575.9 ps
Hold, FF, function, shift   +6.1, +6.1 ps      +6.9, +6.9 ps      +6.1, +6.1 ps +6.9, +6.9 ps
Port skew, SS               20.3 ps            24.7 ps            20.3 ps       24.7 ps
Clock skew, sign-off        33.9 ps            39.6 ps            33.9 ps       39.6 ps
Skew, own check             54.3 ps            62.1 ps            54.3 ps       62.1 ps
IR drop VDD, VSS (estimate) 1.73%, 1.35%       1.78%, 1.40%       2.04%, 1.59%  2.10%, 1.65%
Virus power (estimate)      32.47 mW           32.62 mW           38.19 mW      38.37 mW
Leakage                     0.027 mW           0.032 mW           0.027 mW      0.032 mW
Vt mix, SLVT, LVT, RVT      685, 5,192, 58,840 989, 8,038, 56,724 same cells    989, 8,038, 56,724
Die area, aspect            39,609 um2, 1.296  39,609 um2, 1.296  same          39,609 um2, 1.296
Utilization                 47.8%              48.04%             same          48.04%
Placed cells                64,717             65,751             same          65,751
Wire length                 516,984 um         523,895 um         same          523,895 um
Coverage, lines, branches   99.75%, 99.10%     99.76%, 99.10%     same          99.76%, 99.10%
Mutants                     29 of 30, 20 of 20 28 of 30, 19 of 20 same          28 of 30, 19 of 20
Throughput, latencies       3.4014, 4 and 9    3.4014, 4 and 9    4.0, 4 and 9  4.0, 4 and 9
=========================== ================== ================== ============= ==================

=========================== ================== ================== ================== ==================
Figure                      Compact 2.1        Compact 2.3        Large-TLB 2.2      Large-TLB 2.3
=========================== ================== ================== ================== ==================
Setup, function mode, SS    +51.5 ps           +80.6 ps           +91.9 ps           +50.5 ps
Setup, shift mode, SS       +1,489.6 ps        +1,507.9 ps        +1,440.8 ps        +1,376.6 ps
Hold, FF, function, shift   +7.5, +7.5 ps      +6.6, +6.6 ps      +6.6, +6.6 ps      +6.0, +6.2 ps
Port skew, SS               21.4 ps            27.8 ps            15.5 ps            21.0 ps
Clock skew, sign-off        34.3 ps            42.9 ps            30.7 ps            43.8 ps
Skew, own check             59.4 ps            54.4 ps            41.7 ps            65.6 ps
IR drop VDD, VSS (estimate) 1.91%, 1.84%       1.91%, 1.37%       1.76%, 1.35%       2.21%, 2.33%
Virus power (estimate)      32.79 mW           32.59 mW           42.61 mW           42.61 mW
Leakage                     0.024 mW           0.028 mW           0.025 mW           0.023 mW
Vt mix, SLVT, LVT, RVT      535, 3,438, 60,794 775, 3,902, 60,347 591, 3,282, 62,060 619, 3,464, 61,945
Die area, aspect            31,657 um2, 1.295  31,657 um2, 1.295  52,133 um2, 1.297  52,133 um2, 1.297
Utilization                 60.0%              60.00%             47.6%              47.67%
Placed cells                64,767             65,024             65,933             66,028
Wire length                 544,595 um         548,368 um         592,541 um         616,291 um
Coverage, lines, branches   99.75%, 99.10%     99.76%, 99.10%     99.76%, 99.11%     99.76%, 99.11%
Mutants                     29 of 30, 20 of 20 28 of 30, 19 of 20 29 of 30, 20 of 20 28 of 30, 19 of 20
Throughput, latencies       3.4014, 4 and 9    3.4014, 4 and 9    3.4014, 4 and 9    3.4014, 4 and 9
=========================== ================== ================== ================== ==================

The base's worst setup path at 1 GHz runs from the miss queue's start slot
to an entry's state (+58.6 ps); its worst hold end is the write data of a second-level macro
(+6.9 ps, with the macro view's 50 ps hold requirement). The large-TLB
derivative's worst setup path is the 32-bit ``COUNT_WALKERS_BUSY``
increment (+50.5 ps), and it lost IR margin to its port regions (2.33% on
VSS), within the limit.



CI
~~

``.ci/run`` from a fresh clone of ``c95406c`` with an empty ``HOME`` passed in
1,021 s (17 minutes, within the 20-minute aim), alone on the machine, with
the three lanes side by side at 6, 4 and 5 threads: base ``ci-signoff`` 505 s
and ``ci-flow`` 416 s, compact ``ci-compact`` 472 s, large-TLB
``ci-large-signoff`` 575 s and ``ci-large-flow`` 442 s (with the port-band
check on the derivative's placed database), then the ECO's refusal cases in
4 s. The early sign-offs are slower than in release 2.2 by the shift-mode
constraint audit (about 300 s each). An earlier CI run, started beside the
release run's sign-offs, was stopped when it ran the machine out of memory.

Open
~~~~

* The compact derivative is not signed off: max slew at SS on five pins of
  one net, up to 350.4 ps against 320 ps. A routed ECO that sizes the driver
  up mends it; it was not made in this release.
* The base misses its utilization target: 48.04% of the core against at
  most 48%, 15.4 um\ :sup:`2` over, with the die at its locked maximum. The
  repair's logic and the hold buffering at the macros' inputs took the 72
  um\ :sup:`2` that release 2.0 left (``runs/r54_revision_1_4.rst``). The
  floorplan check therefore fails on the base, and ``make signoff`` exits 1.
* The fill rule does not compare the frame, so after a page-table change
  without an invalidation a micro-TLB may keep the old frame for an address
  that a racing fill brought anew. The specification requires an
  invalidation after a page is moved.
* Two mutants of 30 survive in every configuration: 25, in the miss queue's
  tail pointer (``runs/m01_surviving_mutants.rst``), and 103, which reads
  ``write_waiting`` inverted after a plain write. Mutant 103 changes no
  output while ``clk_axi_en`` alternates as the specification requires (4
  million random cycles and a bounded proof to step 62 showed none), so no
  test can kill it.
* The base's and the compact derivative's ports are placed as before, without
  regions: the base's port 0 has its median register 0.5 um above its band,
  and the compact derivative crosses ports 1 and 3. CI checks the bands of
  the large-TLB derivative only.
* The compact derivative's models read the hold at ``req3_valid`` 3.5 to
  6.0 ps below the flat block. The cause was not traced.
* The large-TLB derivative departs from the specification's memory list, and
  its virus power counts both banks. Every power and IR figure rests on the
  specification's per-macro power and is an estimate; SRAM timing is typical
  only.
* The shift-mode hold stage runs in the two derivatives only.

Release 2.2
-----------

Release 2.2 of Spindletree-MMU adds a large-TLB derivative beside the release
2.0 base and the release 2.1 compact derivative, for a compute chip of the
same family that wants twice the second-level reach. The derivative is the
revision 1.3 RTL with one unit replaced: its second-level TLB
(``rtl/large_tlb/mmu_l2_tlb.sv``) holds 2,048 translations, 4 ways of 512
sets, on eight 256x128 macros in two banks. Every pin, clock, mode, port
budget, latency, throughput and IR target of the specification applies at
850 MHz, and the outline is sized at the specification's 48% from the
derivative's own area, aspect 1.3. The base and the compact derivative stay
as released.

The derivative departs from the specification's memory list. The
specification fixes twelve macros and a 1,024-entry second-level TLB on four
256x128 macros; the derivative has sixteen macros and 2,048 entries on eight.
Its virus power counts the specification's 2.4 mW for each of the eight
256x128 macros, although a lookup or fill enables only one bank, so the
figure of 42.61 mW (25.6 mW of it the macros', 8 x 2.4 + 4 x 0.9 + 4 x 0.7)
is conservative.

Release 2.2 is built from commit ``6edd5ce`` and signed off by the release
run r53 (``runs/r53_release.rst``): ``make signoff`` from a fresh clone with
an empty ``build/``, 3,524 s, exit 0. The three final DEFs equal their
committed checksums (``1adcfc86...``, ``584d8c22...`` and, for the new
derivative, ``5f2227df...``), each checksum refuses a changed DEF, both
derivatives' abstracts keep the base's pins, sides, layers and order (a
swapped pair is refused), and the four whole sign-offs passed::

    SIGNOFF PASS spindletree_mmu_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spindletree_mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spindletree_mmu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spindletree_mmu_large_tlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks and the floorplan check passed on the three final databases.
The commits after ``6edd5ce`` add the port-band check and its case (run in
CI's derivative lane, not by ``make signoff``), records, documents and the
recorded sign-off figures. The derivative's floorplan is
``doc/large_tlb_floorplan.png``.

What changes and why
~~~~~~~~~~~~~~~~~~~~

* Configuration. ``signoff/spindletree_mmu_large_tlb.toml`` includes the
  locked ``spindletree_mmu_large_tlb.limits.toml``: the specification's
  limits at 850 MHz with a die of 50,000 to 54,000 um\ :sup:`2` and an aspect
  of 1.28 to 1.32. Its goals are at most 68,000 placed cells and 45.0 mW.
  The design description ``design_large_tlb.json`` lists the derivative's
  unit in place of the base's, with the same module name and ports. No
  locked file changes, so a fix to the base's unit is a new revision or ECO
  of the released products, and the derivative's file takes the same fix.
* Unit. VA[20] selects the bank, VA[19:12] the set within it and VA[47:21]
  is the tag. A lookup or a fill enables only its bank's four macros. The
  bank bit travels with the operation through stages 2 and 3 and selects
  each way's word in front of the compare in the same stage, so the
  second-level hit stays at 9 cycles. A sweep reads and writes both banks at
  each of the 256 set addresses in the same phases, so it takes as long as
  the base's. No stage, stall or bypass changes, so the Murphi models stand
  and ``make model`` passes unchanged (on ``0aaf55f``: three models,
  5,738,645, 317,974 and 1,465,439 states, no error found). The register map
  and VERSION are unchanged.
* Verification. The locked bench runs on the derivative unchanged. A second
  bench top from the derivative's section of the specification
  (``tests/bench/large_tlb_tb.sv``) is an extra bench of its configuration:
  four pieces of one VA[19:12] in each bank stay resident, pages that differ
  only in VA[20] keep their own translations, and a command by page removes
  a 4 KB entry in bank 1 and every piece of a 2 MB page in both banks. Two
  broken copies of the unit, with the bank bit ignored and the tag one bit
  short, each fail their test (``make check-large-tlb-bench-cases``).
  Coverage and mutants count both benches: 99.76% of lines and 99.11% of
  branches, 29 of 30 mutants and 20 of 20 in control.
* Outline. The plan's 11,200 um\ :sup:`2` of placed cells and the
  13,353 um\ :sup:`2` of macros at 48% and 1.3 give a core of 198.342 x
  257.850 um and a die of 200.502 x 260.010 um (52,133 um\ :sup:`2`, aspect
  1.297). The row of eight macros and four channels needs 197.76 um, so the
  area sets the width, by 0.6 um. The floorplan check holds the final
  database to 47.5% to 48.5% (47.62% in r53) and CI's placed database to at
  most 48.5%.
* Macro row. Four pairs by way, bank 0 mirrored and bank 1 upright, each
  pair facing one channel of about 16.2 um that holds its select and compare,
  neighbouring pairs back to back. The walk-cache stacks hang under pair 3
  with at least 14 um of rows to the east edge, the fault-buffer files under
  the first joint and the miss-queue files under the centre joint. The walk
  cache was taken to global route under pair 3 (r46) and shifted west
  (r47); r46 was taken for its routability, 2 edges over the derated
  capacity after repair against 33, with +71.9 ps of setup
  (``runs/r46_large_tlb_trials.rst``).
* Port bands and pins. Bands 0, 1, 2 and 3 from the south, 29.5 um each. The
  memory-port pins run from port 3's band top to the row's halo (119.1 to
  173.9 um), at no less than 2.59 M4 tracks a pin. Every port's registers
  lie in its own pins' band from the first placement on, and CI holds them
  there (``make large-port-bands``, run r45). ``make compare-lef`` compares
  the derivative's LEF with release 2.0's pin by pin.
* Power grid and IR. The bumps stay on the 50 um grid from the die's
  lower-left corner, 30 sites, 24 VDD and 24 VSS source points on the
  straps. The first routed IR run (r50) read 1.76% on VDD and 1.35% on VSS at
  42.61 mW, within the locked 2.4%, so no strap was added.
* Clock, scan, spares and hold as in release 2.1: tree skew within 80 ps by
  the own check (41.7 ps), sixteen leaf-ordered chains of 939 to 940 flops,
  130 spare clusters with a reach of 20 um, setup repair as in release 2.0,
  a routed hold margin of 10 ps and the shift-mode hold stage (36 buffers).
  The second-level read has +132.2 ps at SS, so no write data or address
  registers per pair were added.
* Sign-off. ``make signoff`` builds the three products, compares the three
  final DEFs with their checksums and both derivatives' LEFs with the base's,
  and runs the four configurations whole, two at a time at 7 threads each,
  because one whole sign-off of the derivative held up to 12.8 GB (r50).
* CI. Three lanes side by side, one per product, at 6, 4 and 5 threads.
* Views. ``make large-finish large-views`` writes the derivative's views as
  ``spindletree_mmu_large_tlb.*``. ``make read-views`` ran on both
  derivatives' views (r51, and again in r53).
* Review. The findings R22-1 to R22-7 are in the design review, section
  "Release 2.2", with their tests and runs.
* Port bands of the released layouts (run r45). In the base and the compact
  derivative, the pins of port p stand in band p, but global placement put
  port 2's logic over port 3's pins and port 3's below it. The floorplan
  picture is right and its caption now says that the logic crosses. The
  released DEFs stay as they are.

Figures
~~~~~~~

Release 2.0 at 850 MHz from run r37 (r44 and r53 rebuilt the same DEF and
read the same figures), against the large-TLB derivative in r53. The full
table, with the worst paths, is in ``runs/r53_release.rst``.

============================ ================================== ==================== ====================
Figure                       Specification or goal              Release 2.0, 850 MHz Release 2.2
============================ ================================== ==================== ====================
Setup, function mode, SS     1.176 ns                           +225.7 ps            +91.9 ps
Setup, shift mode, SS        100 MHz                            +1,487.3 ps          +1,440.8 ps
Hold, FF, function and shift no violation                       +6.1, +6.1 ps        +6.6, +6.6 ps
Port skew, SS                5% of the period                   20.3 ps              15.5 ps
Clock skew, sign-off         80 ps                              33.9 ps              30.7 ps
Skew, own check              80 ps                              54.3 ps              41.7 ps
IR drop VDD, VSS (estimate)  2.4% at virus power                1.73%, 1.35%         1.76%, 1.35%
Virus power (estimate)       34.0 mW; 45.0 mW (goals)           32.47 mW             42.61 mW
Leakage (power corner)                                          0.027 mW             0.025 mW
Vt mix, RVT, LVT, SLVT       SLVT under 32%                     58,840, 5,192, 685   62,060, 3,282, 591
Die area, base               39,200 to 39,610 um2               39,609 um2
Die area, derivative         50,000 to 54,000 um2                                    52,133 um2
Die aspect                   1.28 to 1.32                       1.296                1.297
Utilization, floorplan check 48%                                47.8%                47.6%
Macros                       twelve (specification)             12                   16
Placed cells                 66,000; 68,000 (goals)             64,717               65,933
Scan chains                  16                                 939 flops each       939 to 940 flops
Wire length                                                     516,984 um           592,541 um
Global route, edges over the                                    4                    5 (2 after repair)
cut capacity, first pass
DRC, LVS, router markers     clean                              clean, 0             clean, 0
Coverage                     90%                                99.75%, 99.10%       99.76%, 99.11%
Mutants                      85% of 30, 70% of 20               29 of 30, 20 of 20   29 of 30, 20 of 20
Throughput, latencies        3.4 per ns, 5 and 9                3.4014, 4 and 9      3.4014, 4 and 9
============================ ================================== ==================== ====================

Port slack by interface is in the integration notes, section "Large-TLB
derivative". The worst setup path runs from port 2's output queue to a
clock gate's enable, and the worst hold end is a second-level macro's write
data, as in the base.

CI
~~

``.ci/run`` from a fresh clone of ``0aaf55f`` with an empty ``HOME`` passed in
556 s (9.3 minutes, within the 20-minute aim), alone on the machine, with
the three lanes side by side at 6, 4 and 5 threads (15 cores). By step:

* Base lane, 491 s. ``ci-signoff``, 276 s: the 1 GHz configuration's lock,
  design, bench, coverage and mutants, and the 850 MHz configuration's design
  and bench. Then ``ci-flow``, 215 s: the base's flow to the spare stage at
  1 GHz, the floorplan check and its six cases, equivalence and the grade's
  early sign-off.
* Compact lane, ``ci-compact``, 278 s: the derivative's lock and design, its
  flow to the spare stage, the floorplan check and its two cases,
  equivalence and early sign-off.
* Large-TLB lane, 553 s. ``ci-large-signoff``, 324 s: the derivative's lock,
  design, both benches, coverage and mutants. Then ``ci-large-flow``, 229 s:
  its flow to the spare stage, the floorplan check and its three cases
  (crowded pins, an over-full core, a memory-port pin above the halo), the
  port-band check and its case, equivalence and early sign-off.
* ``eco-cases``, 3 s: the five ECO refusal cases, after the lanes.

The large-TLB lane is the longest and sets CI's time. A run from ``7aa72bd``
an hour earlier passed in 535 s. An earlier CI from a fresh clone of
``584fd0c``, before the port-band check, passed in 910 s on
a machine of the same size (its lanes 850, 557 and 905 s). The steps are
the same but for the port-band check, which takes under a second; why the
later run was faster was not looked into.

Open
~~~~

* The derivative departs from the specification's memory list: sixteen
  macros and 2,048 second-level entries against twelve and 1,024.
* Its virus power counts both banks' macros at 2.4 mW each although a lookup
  reads one bank, so 42.61 mW is conservative. Every power and IR figure
  rests on the specification's per-macro power and is an estimate, and the
  SRAM timing is typical only.
* The area sets the derivative's width by only 0.6 um over the macro row; a
  larger cell area would let the row set it.
* The shift-mode hold stage runs in the two derivatives only; the base's
  stages do not run it.
* The derivative's shift-mode models read the hold at ``xlt1_ready`` 5.4 to
  9.3 ps below the flat block, so they are pessimistic there. The cause was
  not traced.
* Port 0's registers have a median 1.7 um under the top of their band, the
  least room of any port. The released base and compact layouts cross ports
  2 and 3 and stay as released.
* The band trials' congestion maps come from the picture tool's global
  router, not the layout tool's.
* One mutant of 30 survives, in the miss queue's tail pointer, as in every
  configuration (``runs/m01_surviving_mutants.rst``).
* The placed-cell figure of the plan is an estimate; the measured count is
  the block's size.

Release 2.1
-----------

Release 2.1 of Spindletree-MMU adds a compact derivative beside the release
2.0 base, for a cost-reduced chip of the same family that carries the slice
in a smaller slot. The derivative is the revision 1.3 RTL and bench exactly,
at the specification's 850 MHz only, in a die of at most 31,690 um\ :sup:`2`
(80% of release 2.0's 39,609 um\ :sup:`2`) with the same aspect, pin sides
and bump grid. Every pin, clock, mode, port budget, latency and throughput
target of the specification applies to it. Only the outline, the macro
arrangement, the power grid, the spares and the scan chains are new. Release
2.0 stays as released, with its final DEF equal to the committed checksum
``1adcfc86...`` and signed off at 850 MHz and at the 1 GHz grade.

Release 2.1 is built from commit ``1284790`` and signed off by the release
run r44 (``runs/r44_release.rst``): ``make signoff`` from a fresh clone with
an empty ``build/``, 8,477 s, exit 0. Both final DEFs equal their committed
checksums (``1adcfc86...`` for the base, ``584d8c22...`` for the derivative,
which r42 and r43 had built), each checksum refuses a changed DEF, the
derivative's abstract keeps the base's pins, sides, layers and the order of
each interface's pins (a swapped pair is refused), and the three whole
sign-offs passed::

    SIGNOFF PASS spindletree_mmu_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spindletree_mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spindletree_mmu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks (scan shift, four-state reset, skew, Vt share, registered
outputs) and the floorplan check passed on both final databases. The
commits after ``1284790`` add only records, documents, the IR maps, the
recorded sign-off figures and two floorplan cases of the derivative that CI
runs (``make compact-check-compact-cases``), which ``make signoff`` does not
use. The derivative's floorplan is
``doc/compact_floorplan.png``.

What changes and why
~~~~~~~~~~~~~~~~~~~~

* Configuration. ``signoff/spindletree_mmu_compact.toml`` includes the locked
  ``spindletree_mmu_compact.limits.toml``, which keeps the specification's
  limits at 850 MHz and sets a die area of at most 31,690 um\ :sup:`2` with an
  aspect of 1.28 to 1.32. Its goals are at most 66,000 placed cells and
  34.0 mW, as in the base's 850 MHz configuration. The top module and
  ``design.json`` are the base's. ``rtl/`` and ``tb/`` are both locked,
  because both products are built from them, so a congestion or timing
  problem of the derivative is solved in the layout.
* Build. The derivative is built in ``build/compact`` with the 850 MHz
  function-mode constraints, the shift constraints and the settings of
  ``flow/compact.tcl``, which every stage reads after the base's. Its views
  carry ``spindletree_mmu_compact`` in their file names.
* Utilization. Release 2.0's placed cells (about 10,790 um\ :sup:`2` with
  spares and taps) and the 7,735 um\ :sup:`2` of macros fill 60% of the
  largest core under the locked die at aspect 1.3, about 154 x 200 um. The
  specification's 48% would need a die of about 39,500 um\ :sup:`2`. The
  derivative's slot sets 60%, so the derivative does not meet the
  specification's 48% by construction, and the base remains the product that
  meets 48%. The core is sized from the derivative's own placed area at 60%.
  The floorplan check holds the final database to 59.5% to 60.5% and the
  placed database of CI to at most 60.5%, because the clock tree, hold repair
  and sizing add 100 to 220 um\ :sup:`2` after placement.
* Macro row. Release 2.0's row needs 172.7 um and the core is about 154 um
  wide, so the register column leaves the row. The second-level pairs abut
  back to back, the walk-cache stacks stay at the east end, and three
  channels of about 17.9 um remain. The four register files hang under the
  row in two back-to-back pairs: the fault buffer's two under the joint of
  second-level pairs 0 and 1, and the miss queue's two under the joint of way
  3 and the west walk-cache stack. Taking the walk cache out of the row
  instead would have put it over port 3's output stage and pins, and the
  memory port south of ``xlt3``.
* Port bands. A fault-buffer file under the row reaches down to about 87.4 um
  with its halo, so the bands are either whole, about 21.6 um each against
  31.6 um in the base, or about 25.6 um with a 16 um notch in port 3's band
  under the files. Both layouts were taken to global route, in runs r38
  (notched bands) and r39 (whole bands), and judged by overflow, the
  congestion map over the port bands, wirelength and setup at SS
  (``runs/r38_compact_trials.rst``). The whole bands were taken: 72 gcells
  of port 3's band at 90% usage or more against 1,148, and setup after global
  route +87.9 ps against +55.6 ps, with the read and response nets within 9%.
* Placement. Rows are half full on average, against about a third in the
  base, and at the base's placement density of 0.62 the rows east of pair 1's
  channel ran hot while the south corners stayed empty. The derivative places
  at 0.55 (run r40): the global-route edges over the derated capacity after
  repair fell from 8 to 2.
* Outline. At the derivative's own 10,850 um\ :sup:`2` of cells (run r39) the
  60% core would need a die of 31,757 um\ :sup:`2`, so the floorplan takes the
  largest core inside the slot: 154.170 x 200.340 um, die 156.330 x
  202.500 um (31,657 um\ :sup:`2`, aspect 1.295).
* Shift-mode hold. The register port's inputs count from the core clock's
  mean arrival in shift mode, and the derivative's gated register-port tree
  came out 33 ps later than that, so four inputs missed hold at FF in shift
  mode by up to 1.0 ps, which the flow's function-mode repair does not see.
  A stage after the routed ECO (``flow/eco_shift.tcl``) repairs hold against
  the shift constraints with the same 10 ps margin (53 hold buffers, run
  r42). The base's stages do not run it.
* Pins. Every pin keeps release 2.0's side, layer and direction, and the
  pins of each interface keep their order along the edge, on edges about 11%
  shorter. Every stretch of 5 um or more of each edge keeps at least 2.5 M4
  tracks a pin, counting every pin (2.59 at the densest). The memory port
  starts above port 3's band, so the 117 places of the east edge where the
  base interleaves ``mem_*`` and ``xlt3_*`` pins are not interleaved in the
  derivative. ``make compare-lef`` compares the derivative's LEF with the
  base's pin by pin, and ``make compare-lef-case`` shows it refusing two
  swapped pins.
* Power grid. The bumps stay on the package's 50 um grid from the die's
  lower-left corner; the sites at x = 150 and y = 200 stand partly off the
  die, which leaves 15 VDD and 18 VSS source points. IR drop is held to the
  locked 2.4% at virus power per rail. The first routed IR run (r41) read
  1.91% on VDD and 1.84% on VSS at 32.8 mW, so no strap was added.
* Clock, scan, spares and hold as in release 2.0: tree skew within 80 ps by
  the own check, sixteen chains ordered by leaf, setup repair without timing
  buffers and with SLVT held back, and a routed hold margin of 10 ps. The
  spare grid is derived again for the outline with the same reach of 20 um.
* Sign-off and CI. ``make signoff`` builds both products, compares each final
  DEF with its committed checksum (the derivative's in
  ``flow/compact_def.sha256``) and runs three whole sign-offs (the base at
  1 GHz and at 850 MHz, the derivative at 850 MHz), with the own checks on
  both databases. CI proves the derivative's last flow netlist
  equal to the RTL beside the base's.
* Review. The findings R21-1 to R21-6 are in the design review, section
  "Release 2.1", with their tests and runs.

Figures
~~~~~~~

Release 2.0 at 850 MHz from run r37 (r44 rebuilt the same DEF and read the
same figures), against the derivative in r44:

============================ ================================== ==================== ====================
Figure                       Specification or goal              Release 2.0, 850 MHz Release 2.1
============================ ================================== ==================== ====================
Setup, function mode, SS     1.176 ns                           +225.7 ps            +51.5 ps
Setup, shift mode, SS        100 MHz                            +1,487.3 ps          +1,489.6 ps
Hold, FF, function and shift no violation                       +6.1, +6.1 ps        +7.5, +7.5 ps
Port skew, SS                5% of the period                   20.3 ps              21.4 ps
Clock skew, sign-off         80 ps                              33.9 ps              34.3 ps
Skew, own check              80 ps                              54.3 ps              59.4 ps
IR drop VDD, VSS (estimate)  2.4% at virus power                1.73%, 1.35%         1.91%, 1.84%
Virus power (estimate)       at most 34.0 mW (goal)             32.47 mW             32.79 mW
Leakage (power corner)                                          0.027 mW             0.024 mW
Vt mix, RVT, LVT, SLVT       SLVT under 32%                     58,840, 5,192, 685   60,794, 3,438, 535
Die area, base               39,200 to 39,610 um2               39,609 um2
Die area, derivative         at most 31,690 um2                                      31,657 um2
Die aspect                   1.28 to 1.32                       1.296                1.295
Utilization, floorplan check 48% (specification)                47.8%
                             60% (set by the derivative's slot)                      60.0%
Placed cells                 at most 66,000 (goal)              64,717               64,767
Scan chains                  16                                 939 flops each       939 flops each
Wire length                                                     516,984 um           544,595 um
Global route, edges over the                                    4                    9 (0 after repair)
cut capacity, first pass
DRC, LVS, router markers     clean                              clean, 0             clean, 0
Coverage                     90%                                99.75%, 99.10%       99.75%, 99.10%
Mutants                      85% of 30, 70% of 20               29 of 30, 20 of 20   29 of 30, 20 of 20
Throughput, latencies        3.4 per ns, 5 and 9                3.4014, 4 and 9      3.4014, 4 and 9
============================ ================================== ==================== ====================

Port slack by interface is in the integration notes, section "Compact
derivative", beside the base's. The worst setup path is the 32-bit cycle
counter, and the worst hold end a second-level TLB macro's write data, as in
the base.

CI
~~

``.ci/run`` from a fresh clone of ``8fda36b`` with an empty ``HOME`` passed in
837 s (14.0 minutes, within the 20-minute aim), alone on the machine. An
earlier run on ``1284790``, before the derivative's floorplan cases, passed
in 829 s. By step:

* ``ci-signoff``, 375 s: the 1 GHz configuration's lock, design, bench,
  coverage and mutants, and the 850 MHz configuration's design and bench.
* ``ci-flow``, 458 s: the base's flow to the spare stage at 1 GHz, the
  floorplan check and its six cases, equivalence (EQUIVALENT) and the
  grade's early sign-off.
* ``ci-compact``, 422 s, side by side with ``ci-flow``: the derivative's lock
  and design, its flow to the spare stage at 850 MHz, the floorplan check and
  its two cases (crowded pins, an over-full core), equivalence (EQUIVALENT)
  and its early sign-off.
* ``eco-cases``, 4 s: the five ECO refusal cases.

Open
~~~~

* The derivative's setup at SS is +51.5 ps against the base's +225.7 ps at
  850 MHz, because it is laid out at 850 MHz in 20% less area; the worst
  path is the 32-bit cycle counter.
* The derivative meets 60% utilization, which its slot sets, not the
  specification's 48%, which the base meets.
* The derivative's IR drop keeps 0.49 points of the 2.4% limit on VDD; its
  sites at x = 150 stand half off the die, so 15 VDD source points feed it
  against 17 in the base. No strap was added.
* The derivative's register-port inputs needed a shift-mode hold stage after
  the routed ECO, because the flow repairs hold in function mode only; the
  base does not run it.
* The congestion maps of the band trials come from the picture tool's
  global router, not the layout tool's.
* The derivative's views were read by the LEF comparison and the
  reference-pin check only; ``make read-views`` was not run on them.
* Its power and IR figures rest on the specification's per-macro power, as
  the base's do, and are estimates.

Release 2.0
-----------

Release 2.0 of Spindletree-MMU is a new all-layer base of revision 1.3
(``VERSION`` 0x0001_0003, which release 1.4 made as a metal-only ECO),
closed at 1.000 ns in release 1.3's slot and signed off on one database at
the specification's 850 MHz and at the 1 GHz grade. The die, the macro row, the pins and their order and the bumps are
release 1.3's; every other layer is new. It is built from commit ``2f3c818``
and signed off by run r37, a ``make signoff`` from a fresh clone of that
commit with an empty ``build/``, which built the base, compared it with its
checksum, signed it off at 1 GHz while its own checks ran, and then at
850 MHz::

    check-base: build/flow/results/12_final.def equals the released base 1adcfc8653fb3f783b0b3ff7f6c4c8cfc3a5699950d5fef3cbe8d96cc1746b94: PASS
    SIGNOFF PASS spindletree_mmu_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spindletree_mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

What changed and why
~~~~~~~~~~~~~~~~~~~~

* Sources. Release 1.4's two patches are folded into ``rtl/`` and ``tb/``,
  and the bench equals the grade's locked copy. The RTL is exactly revision
  1.3: the first placed trials at 1.000 ns (runs r26 and r27) grouped their
  failing endpoints by unit, and every group, the counters, the walkers, the
  memory port and both ready inputs among them, closed in the flow's repair.
  No edge, flop or cycle changed, so the interface specification changes
  only in its clocks and port timing.
* Constraints and configurations. ``constraints/func_1ghz.sdc`` is the
  function mode at 1.000 ns (``axi_clk`` at 2.000 ns), ``constraints/func.sdc``
  stays at 1.176 ns, and the shift SDC serves both. The grade's configuration
  ``signoff/spindletree_mmu_1ghz.toml`` includes its locked limits and names
  ``design_1ghz.json``, since the sign-off takes the bench's period and the
  SDC target from the design description. Its goals are at most 66,000 placed
  cells and 40.0 mW; the 850 MHz configuration keeps 66,000 and 34.0 mW.
* Flow. The layout is built with the 1 GHz constraints. ``scan_en`` has a
  late arrival of 0 in the flow, because only shift mode times it, and its
  560 ps budget against the 1 GHz clock had made 4,892 scan enable pins
  fail (r26). Setup repair after the tree and at global route sizes cells,
  swaps Vt and rebuilds logic but adds no timing buffers, first with SLVT
  barred and then with SLVT allowed; with the buffering step the placed
  cells went over 66,000 (r28 to r31), without it the count fell by 1,466
  and setup gained 27 ps (r34). The routed hold margin is 10 ps, the flow's
  5 ps plus the 4.2 ps that sign-off read below the layout tool at release
  1.3; sign-off now reads the worst hold end 4.0 ps below the layout tool,
  at +6.1 ps. The trials are in ``runs/r26_1ghz_trials.rst``.
* Views. The timing models and the abstract come from the 1 GHz
  constraints, and a function-mode SDC is written for each grade
  (``spindletree_mmu_func.sdc``, ``spindletree_mmu_func_1ghz.sdc``) beside
  the shift SDC. Their port delays refer to a functional register near the
  mean clock arrival; releases 1.3 and 1.4 referred them to a spare flop,
  and the view step now refuses a written SDC that names a spare.
* ECO. The eco2 configuration, patches, spare mapping and checksum retired
  with release 1.3's base. The ECO scripts and their five refusal cases stay,
  with test inputs of their own under ``tests/cases/``, and every ECO target
  compares the rebuilt base with the new checksum first. Release 1.4 is built
  and signed off from its own commit ``fedb293``.
* Review. The findings R20-1 to R20-7 are in ``doc/design_review.rst`` with
  their tests and runs.

Figures
~~~~~~~

From the sign-offs of run r37 on the one database at both grades, with its
own checks, against release 1.4 (run r25, the eco2 configuration at
850 MHz):

============================ ===================== ==================== ==================== ==================
Figure                       Specification or goal Release 1.4 (r25)    Release 2.0, 850 MHz Release 2.0, 1 GHz
============================ ===================== ==================== ==================== ==================
Setup, function mode, SS     1.176 ns, 1.000 ns    +50.1 ps             +225.7 ps            +49.7 ps
Setup, shift mode, SS        100 MHz               +1,507.1 ps          +1,487.3 ps          +1,487.3 ps
Hold, FF, function and shift no violation          +1.2, +1.2 ps        +6.1, +6.1 ps        +6.1, +6.1 ps
Port skew, SS                5% of the period      22.7 ps              20.3 ps              20.3 ps
Clock skew, sign-off         80 ps                 40.1 ps              33.9 ps              33.9 ps
Skew, own check              80 ps                 53.8 ps              54.3 ps              54.3 ps
IR drop VDD, VSS (estimate)  2.4% at virus power   1.72%, 1.42%         1.73%, 1.35%         2.04%, 1.59%
Virus power (estimate)       34.0 mW, 40.0 mW      32.33 mW             32.47 mW             38.19 mW
Leakage, TT                                        0.043 mW             0.027 mW             0.027 mW
Vt mix, RVT, LVT, SLVT       SLVT under 32%        58,618, 4,596, 1,473 58,840, 5,192, 685   same cells
Utilization, floorplan check at most 48%           47.7%                47.8%                47.8%
Placed cells                 at most 66,000 (goal) 64,687               64,717               64,717
Scan chains                  16                    938 to 940 flops     939 flops each       939 flops each
Wire length                                        513,346 um           516,984 um           516,984 um
DRC, LVS, router markers     clean                 clean, 0             clean, 0             clean, 0
Coverage                     90%                   99.75%, 99.10%       99.75%, 99.10%       99.75%, 99.10%
Mutants                      85% of 30, 70% of 20  29 of 30, 20 of 20   29 of 30, 20 of 20   29 of 30, 20 of 20
Throughput, latencies        3.4 and 4.0 per ns    3.4014, 4 and 9      3.4014, 4 and 9      4.0, 4 and 9
============================ ===================== ==================== ==================== ==================

Port slack by interface at both grades is in ``doc/integration.rst`` (flat
port timing of the release database). At 1 GHz the worst setup end is
``req0_valid`` into the port 0 input register (+49.7 ps), and the worst hold
end is the write data of a second-level TLB macro (+6.1 ps), with its
50 ps hold requirement from the typical-only macro view. The virus at 1 GHz
draws 38.19 mW: 18.90 mW in the macros at the grade's scaled figures, 6.34 mW
in the clock, 7.54 mW in the flops and 5.41 mW in the logic.

Delivered views
~~~~~~~~~~~~~~~

From the one database: GDS, LEF, netlist, SPEF, Liberty of function and
shift mode at SS, TT and FF (one session a corner), and the SDC of each
function grade and of shift mode. The LEF equals release 1.4's pin for pin,
and the models keep its pins and arcs, so only the figures move
(``doc/integration.rst``).

Open
~~~~

* Hold at FF is +6.1 ps at both grades, at the write data of a second-level
  TLB macro; sign-off reads it 4.0 ps below the layout tool, inside the
  routed margin of 10 ps.
* The grade's throughput goal of 4.0 translations per ns is the ideal, so
  one lost translation in the window would fail it (R20-7). The bench reads
  exactly 4.0.
* The IR drop at the 1 GHz virus is 2.04% against 2.4%, so the grid keeps
  0.36 points; no strap was added.
* The bench gaps of release 1.4 stand: it cannot tell which wins when a set
  and a clear of FAULT_RETRIED meet at one edge, and cannot place a clearing
  write on a chosen ``clk_axi_en`` phase.
* Release 1.4's own equivalence check of its ECO netlist ended INCONCLUSIVE;
  that ECO retired with its base and the check was not run again.
* Every power and IR figure rests on the specification's per-macro power and
  is an estimate; the 1 GHz macro power is the specification's scaled by
  1,000/850.

CI
~~

``.ci/run`` from a fresh clone of ``fc3e5ad`` with an empty ``HOME`` passed in
761 s (12.7 minutes, within the 20-minute aim). It ran the grade's ``lock``,
``design``, ``bench``, ``coverage`` and ``mutants`` (29 of 30 and 20 of 20)
and the 850 MHz configuration's ``design`` and ``bench``, then the flow
through global placement and the spare stage at 1 GHz with the floorplan
check and its six spare cases, the equivalence of the placed netlist with the
RTL (EQUIVALENT), the grade's early sign-off (``lock``, ``placement``,
``exceptions``, ``constrained``, ``sdc``) and the five ECO refusal cases,
each refused with its own message. The commits after ``fc3e5ad`` add only
records and documents.

Release 1.4
-----------

Release 1.4 of Spindletree-MMU is revision 1.3 of the register interface
(``VERSION`` 0x0001_0003): ``CONTROL[1]`` RETRY_IRQ_ENABLE lets FAULT_RETRIED
raise ``irq_fault`` under an enable of its own (``doc/interface.rst``,
section "Fault interrupt"). It is made as a metal-only ECO on release 1.3's
base: 14 of its spare cells are joined to the change's nets and every cell,
fill included, keeps its master, name, place and orientation. Only the masks
M1, V1, M2, V2, M3, V3 and M4 are made again. It is built from commit
``fedb293`` and signed off by run r25, a ``make signoff`` from a fresh clone
of that commit with an empty ``build/``, which rebuilt the base, compared it
with its checksum, signed it off and ran its own checks, then made the ECO,
compared it with its own checksum and signed it off with its own checks::

    check-base: build/flow/results/12_final.def equals the released base b1a0402f97997cae3a67c69b4627d207bfd9f3b8233e70bc7e613eceb6569508: PASS
    SIGNOFF PASS spindletree_mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    check-eco: build/eco2/flow/results/12_final.def equals the released ECO 4794c52345820ec4e6c75376cf259842d3b23ab2444ccbf6e5d819c5f53f12a3: PASS
    SIGNOFF PASS spindletree_mmu_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

What changed and why
~~~~~~~~~~~~~~~~~~~~

* Function. Release 1.2 gave software FAULT_RETRIED only by polling. The new
  enable adds (RETRY_IRQ_ENABLE and FAULT_RETRIED) to ``irq_fault``, from the
  same ``axi_clk`` flop, so ``STATUS[2]`` shows it too. ``VERSION`` goes to
  0x0001_0003 rather than 0x0001_0002, so that only bit 1 changes, in the read
  cone that ``CONTROL[1]`` changes anyway. Pins, records, counters and the
  ordering rules stay as they were, and the Murphi models are unchanged
  because the change adds no ordering between requests.
* Metal only. The change came after the base layers are taken as committed,
  so it could not add a cell. Synthesis maps a change onto the whole library,
  so its netlist could not be copied: the three changed next states (the new
  register, ``irq_q`` and ``read_data[1]``) are written by hand in the spare
  mix's types on base nets whose functions were checked, in
  ``eco/eco2_spares.tcl``. The sign-off's ``equiv`` and ``rtl`` prove the
  result. The new register is the spare flop ``spare_channel1_0_0_SDFHx1_0``,
  whose D carries the true next state and whose clock pin stays on its
  ungated leaf. It joins scan chain 6 between two flops of its leaf, so chain
  6 holds 940 flops and the others keep 938 and 939.
* Routes. The changed nets are routed in a scratch session in which every
  other net is held as a special net, so no neighbour or clock trunk moves.
  A net that only gains pins keeps its wire and gets a branch from its
  nearest piece (the core reset's leaf, the scan-enable leaf and the 75 um
  FAULT_RETRIED net among them), so the shapes that the ECO removes lie on M1
  to M3 and V1 to V2 and those that it adds on M1 to M4 and V1 to V3. The
  first trial, which routed every touched net again whole, removed shapes up
  to M7 (``runs/e06_metal_eco.rst``).
* Sources and configuration. ``eco/rtl.patch`` and ``eco/tb.patch`` change
  copies of the locked revision 1.2 files in ``build/eco2``; the bench patch
  was written from the interface specification by other hands than the RTL
  patch. ``signoff/spindletree_mmu_eco2.toml`` freezes ``base_layers``,
  ``placement``, ``clock_tree``, ``ports``, ``pins``, ``pin_order`` and
  ``outline`` with no exception, holds V4 to M9, and sets the ECO goals before
  the first layout run: no cell added, removed, resized or moved, and at most
  34 nets rerouted.
* Checks. The floorplan check has an ECO mode that judges the used spares as
  logic and the chains against the base's lengths. The ECO's final DEF has a
  committed checksum (``flow/eco2_def.sha256``), which ``make check-eco``
  compares and ``make check-eco-case`` shows refusing a changed DEF. The
  ECO's five refusals (no patch, no configuration, a changed base, a changed
  spare, a mapping that is not a Tcl dict) each have a case that CI runs
  (``make eco-cases``). The review findings R14-1 to R14-5 are in
  ``doc/design_review.rst``.

Masks
~~~~~

``make eco-masks`` compares release 1.3's GDS with release 1.4's layer by
layer:

    differs M1 drawing     19/0: 76 instances of VIA_VIA12
    differs M2 drawing     20/0: 60 shapes removed, 77 added in the top; 76 instances of VIA_VIA12; 84 instances of VIA_VIA23
    differs V1 drawing     21/0: 76 instances of VIA_VIA12
    differs V2 drawing     25/0: 84 instances of VIA_VIA23
    differs M3 drawing     30/0: 20 shapes removed, 87 added in the top; 82 instances of VIA_VIA34; 84 instances of VIA_VIA23
    differs V3 drawing     35/0: 82 instances of VIA_VIA34
    differs M4 drawing     40/0: 0 shapes removed, 48 added in the top; 82 instances of VIA_VIA34
    masks to make again: M1 drawing (19/0), M2 drawing (20/0), V1 drawing (21/0), V2 drawing (25/0), M3 drawing (30/0), V3 drawing (35/0), M4 drawing (40/0)

Every front-end and base layer (well, fin, gate, gate cut, active, the
selects, local interconnect, V0, the Vt layers) and every layer from V4 to M9
is equal, and so are every cell of the GDS and its place. The differences are
the top cell's wires on M2 to M4 and 76 VIA12, 84 VIA23 and 82 VIA34
instances.

Figures
~~~~~~~

From the sign-offs of runs r24 (release 1.3) and r25 (the eco2 configuration
on release 1.4's database), with the own checks of both:

=================================== ====================== ======================= =======================
Figure                              Specification or goal  Release 1.3 (r24)       Release 1.4 (r25)
=================================== ====================== ======================= =======================
Setup, function mode, SS            850 MHz                +50.3 ps                +50.1 ps
Setup, shift mode, SS               100 MHz                +1,507.1 ps             +1,507.1 ps
Hold, FF, function and shift        no violation           +1.2, +1.2 ps           +1.2, +1.2 ps
Clock skew, sign-off                80 ps                  40.1 ps                 40.1 ps
Skew, own check                     80 ps                  53.8 ps                 53.8 ps
IR drop VDD, VSS (estimate)         2.4% at virus power    1.72%, 1.42%            1.72%, 1.42%
Virus power (estimate)              at most 34.0 mW (goal) 32.33 mW                32.33 mW
Placed cells                        at most 66,000 (goal)  64,687                  64,687
Spare cells in use                                         0 of 1,470              14 of 1,470
Cells added/removed/resized/moved   0 each (ECO goals)                             0, 0, 0, 0
Nets rerouted                       at most 34 (ECO goal)                          32 (13 as branches)
Masks changed                                                                      M1, V1, M2, V2, M3, V3, M4
Scan chains                         16                     938 to 939 flops        938 to 940 flops
Wire length, vias                                          513,226 um, 722,625     513,346 um, 722,757
DRC, LVS, router markers            clean                  clean, 0                clean, 0
Coverage                            90%                    99.75%, 99.10%          99.75%, 99.10%
Mutants                             85% of 30, 70% of 20   29 of 30, 20 of 20      29 of 30, 20 of 20
Throughput, latencies               3.4 per ns, 5 and 9    3.4014, 4 and 9         3.4014, 4 and 9
=================================== ====================== ======================= =======================

Every timing, power and IR figure is within rounding of release 1.3's: the
ECO's own paths keep at least 22.5 ps of hold and 529.8 ps of setup in the
layout tool (``make eco-timing``), and the worst paths of the block are
release 1.3's.

CI
~~

``.ci/run`` (``make ci``) from a fresh clone of ``ed6d2be``, whose build
inputs are those of ``fedb293``, with an empty ``HOME``, passed in 1,093 s
(18.2 minutes, within the 20-minute aim): ``lock``, ``design``, ``bench``,
``coverage`` and ``mutants`` of the sign-off for the base and for the eco2
configuration on the patched copy, the flow through global placement and the
spare stage with the floorplan check and its six spare cases, equivalence of
the placed netlist (EQUIVALENT), the early sign-off, and the five ECO refusal
cases, each refused with its own message::

    eco_no_patch: mk/eco.mk:40: *** eco: no patch under eco/, so there is no change to make on the base.  Stop.: PASS
    eco_no_configuration: mk/eco.mk:43: *** eco: no configuration signoff/spindletree_mmu_eco_case_noconfig.toml for ECO eco_case_noconfig.  Stop.: PASS
    eco_changed_base: check-base: build/flow/results/7_place.def 497fc84e... differs from the released base b1a0402f...: FAIL: PASS
    eco_changed_spare: Error: metal_eco_edit.tcl, 98 metal ECO: spare spare_channel1_0_0_NOR2xp33_0/A is not on spare_channel1_0_0_tie_low in the start: PASS
    eco_not_a_dict: Error: metal_eco_edit.tcl, 31 metal ECO: tests/cases/eco_not_a_dict_spares.tcl is not a Tcl dict: PASS

The later commits change only documents and run records.

Views
~~~~~

The views of release 1.4 are built by ``make eco-views`` into
``build/eco2/flow/views`` under release 1.3's file names. Against release
1.3's (``make compare-views``, ``doc/integration.rst``): the LEF is equal pin
for pin, both SDC files are equal, and every model keeps release 1.3's pins
and arcs. The figures that move by 0.05 ps or more are the register port's:
the late clock-to-output of ``axi_awready`` and the arcs from ``rst_axi_n``
rise by up to 13.8 ps at SS, because the register-port reset net that gates
those outputs gained the branch to the new interrupt term. ``irq_fault``
moves by up to 1.4 ps. The function-mode SDC still refers the core port
delays to the unused spare ``spare_band2_0_1_SDFHx1_0``.

Known and open
~~~~~~~~~~~~~~

Release 1.3's items below stand, except that a metal-only fix has now been
made with the spares and the ECO's refusals have their cases. Further:

* Hold at FF stays +1.2 ps at sign-off, at release 1.3's path (a second-level
  TLB macro's write data), which the ECO does not touch.
* The register-port reset net ``_040696_`` is driven by an INVx1 whose slew
  at SS rose from 135 to 152 ps with the new branch. Its outputs keep 785 ps
  of slack, and the sign-off's slew limits pass.
* The own equivalence check (``make eco-equivalence``) on the ECO's netlist
  ended INCONCLUSIVE after its 900 s budget: 1,664 registers, the spare
  flops and clock gates among them, found no partner by name, and with the
  new register renamed to its RTL name in a copy of the netlist it ended the
  same way. It is not part of ``make signoff`` or CI; the sign-off's ``equiv``
  (against the patched RTL's netlist) and ``rtl`` (against the patched RTL)
  prove the ECO database register by register.
* Chain 6 holds 940 flops, two more than chain 15, so a full scan load takes
  one more shift cycle than release 1.3's.
* The interface specification gives one bound that revision 1.3's statement
  of the change left open: a write to ``CONTROL`` that sets an enable whose
  other condition already holds raises ``irq_fault`` within 8 core cycles
  after the write takes effect. The bench checks it, and the RTL meets it
  with the same flop as the other rises.
* The bench cannot tell which wins when a clear and a set of FAULT_RETRIED
  meet at one edge, since the pins allow either outcome when their windows
  overlap; the RTL leaves the bit set, and the sign-off's ``rtl`` proves the
  ECO database equal to it. A clearing write's effect cannot be placed on a
  chosen ``clk_axi_en`` phase, so the fall bound is checked after retries
  returned on both phases.
* 1,456 spares remain: 103 clusters with their full mix; ``channel1_0_0``
  keeps one NAND2, one inverter, the OAI21, the XNOR2, the buffer and the hold
  cell, and ``channel1_0_1`` the XNOR2, the buffer, the hold cell and the
  flop.

No item of the sign-off is pending or waived, and no check is listed as
``tool:``.

Rebuilding release 1.3
~~~~~~~~~~~~~~~~~~~~~~

Release 1.4's ``make signoff`` rebuilds release 1.3's base byte for byte
(``check-base``) and signs it off with ``signoff/spindletree_mmu.toml``
before it makes the ECO, so the base's views in ``build/flow/views`` are
release 1.3's. Release 1.3 alone is still built by ``git checkout 7e9d4d0``
and ``make signoff``. Releases 1.2 and 1.1 build from their commits as
described below.

Release 1.3
-----------

Release 1.3 of Spindletree-MMU is a new all-layer base on the revision 1.2
RTL, the base that a block takes to tapeout: the function, register interface
(``VERSION`` 0x0001_0001), pins and outline of release 1.2, with 105 clusters
of spare cells in the floorplan and the scan chains ordered again by clock
leaf. It is built from commit ``7e9d4d0`` and signed off by run r24, a
``make signoff`` from a fresh clone of that commit with an empty ``build/``,
which built the base and its views, compared the final DEF with the committed
checksum, signed it off and ran the own checks on it::

    check-base: build/flow/results/12_final.def equals the released base b1a0402f97997cae3a67c69b4627d207bfd9f3b8233e70bc7e613eceb6569508: PASS
    SIGNOFF PASS spindletree_mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks (scan shift through all 16 chains, four-state reset, skew, Vt
share, registered outputs) and the floorplan check with its spare items
passed on the final database (``runs/r24_release.rst``). The final DEF is
byte for byte that of run r23, the development build from which the checksum
was taken. The commits after ``7e9d4d0`` add run records, documents,
pictures, ``runs/signoff.csv``, a spare-cluster mark in the floorplan
picture and a count of the scan-enable tree in the cell breakdown. None of
them changes what ``make signoff`` builds or signs off.

What changed and why
~~~~~~~~~~~~~~~~~~~~

* Revision 1.2 is folded into ``rtl/`` and ``tb/``, which now equal the
  locked sources. Release 1.2's ECO configuration and patches retired with
  the database that they changed, and the ECO scripts take their start from
  the new base. One sign-off configuration remains,
  ``signoff/spindletree_mmu.toml``, with release 1.1's goals.
* Spare cells. Release 1.2's base layers held none, so any change after the
  base layers are committed needed new masks for every layer. The spare stage
  places 105 clusters of 14 RVT cells (gates, buffers, a hold cell, a scan
  flop and both ties) on region grids of at most 20 um pitch after global
  placement, so that every site lies within 16.7 um of a cluster. Inputs are
  tied low, outputs are open, the flops hang on ungated leaves of ``clk`` and
  are in no chain, and every spare but the flop is marked don't-touch. The
  plan's section "Spare cells" derives the grid, count, mix and area and
  gives the metal-only fix procedure. The floorplan check judges reach, mix,
  ties, open outputs, chains and clocks, each item failing on its own case in
  ``tests/cases/``.
* Scan order by clock leaf. The chains are stitched again after the clock tree
  and before hold repair, leaf by leaf within each chain's region, on the same
  ports and balanced as before. The scan-input hold buffers fell from 332 to
  42 and all hold buffers from 1,417 to 881. The stage fails if any pin but a
  chain flop's scan input changes its source, which the first version of the
  order broke (``runs/r22_spare_base.rst``).
* Byte-for-byte rebuild. Thread counts are pinned in every stage, the tool
  versions stand in ``tools/README.rst``, and ``flow/base_def.sha256`` holds
  the released final DEF's SHA-256. ``make signoff`` and every ECO target
  compare a rebuilt base with it and stop on a difference, and ``make
  check-base-case`` shows a DEF with one coordinate changed refused.
* Review. The findings R13-1 to R13-5 are in the design review, section
  "Release 1.3", with their tests.

Figures
~~~~~~~

From the sign-offs of run r24 and of run r21's ECO database (release 1.2),
with the own checks of both:

=================================== ====================== ======================= =======================
Figure                              Specification or goal  Release 1.2 (r21)       Release 1.3 (r24)
=================================== ====================== ======================= =======================
Setup, function mode, SS            850 MHz                +65.9 ps                +50.3 ps
Setup, shift mode, SS               100 MHz                +1,544.8 ps             +1,507.1 ps
Hold, FF, function and shift        no violation           +3.8, +3.8 ps           +1.2, +1.2 ps
Clock skew, sign-off                80 ps                  45.4 ps                 40.1 ps
Skew, own check                     80 ps                  57.9 ps                 53.8 ps
IR drop VDD, VSS (estimate)         2.4% at virus power    1.70%, 1.42%            1.72%, 1.42%
Virus power (estimate)              at most 34.0 mW (goal) 32.08 mW                32.33 mW
Placed cells                        at most 66,000 (goal)  63,865                  64,687
Spare cells among them                                     0                       1,470 in 105 clusters
Cell area, no taps                                         10,482 um2              10,606 um2
Utilization                         48%                    47.4%                   47.7%
Die                                 39,200 to 39,610 um2   174.852 x 226.530 um    174.852 x 226.530 um
Hold buffers, on scan inputs                               1,417, 332              881, 42
Repair buffers                                             1,466                   1,309
Scan chains                         16, balanced           938 to 939 flops        938 to 939 flops
Global-route overflow, first pass                          25 edges                6 edges
DRC, LVS, router markers            clean                  clean, 0                clean, 0
Coverage                            90%                    99.75%, 99.10%          99.75%, 99.10%
Mutants                             85% of 30, 70% of 20   29 of 30, 20 of 20      29 of 30, 20 of 20
Throughput, latencies               3.4 per ns, 5 and 9    3.4014, 4 and 9         3.4014, 4 and 9
=================================== ====================== ======================= =======================

The run record gives the cause of each figure that got worse. In short:
setup and the shift-mode reset paths move with the new synthesis and
placement of the revision 1.2 RTL (the worst path is now the register unit's
32-bit cycle counter), hold at FF is the write data of a second-level TLB
macro, which the sign-off reads 4.2 ps below the layout tool, and cells, area,
power and utilization grow by the spares less 648 fewer buffers.

CI
~~

``.ci/run`` (``make ci``) from a fresh clone of ``5200404``, whose build
inputs are those of ``7e9d4d0``, with an empty ``HOME``, passed in 12.0
minutes: ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` of the
sign-off, then the flow through global placement and the spare stage with the
floorplan check (``SPARE_CLOCK=root``) and its six spare cases, each refused
on its own item, equivalence of the placed netlist (EQUIVALENT) and the early
sign-off (``exceptions``, ``constrained``, ``sdc``, ``placement``). The later
commits change only documents and run records.

Views
~~~~~

The GDS, LEF, Liberty models of both modes at SS, TT and FF, netlist, SPEF
and SDC are built by ``make finish views`` into ``build/flow``
(``doc/integration.rst``). Release 1.2's views were built again from
``07bd9bc`` in a folder of their own, and both sets were read as the
integrator will read them (``runs/r24_views.rst``):

* The LEF is byte for byte release 1.2's, so every pin keeps its layer, shape
  and place. The spares do not show in the abstract.
* Both SDC files have release 1.2's commands and values. Only the register
  whose clock pin the port delays refer to differs, because the constraints
  take the register nearest the mean clock arrival. In function mode that is
  the spare flop ``spare_band2_0_1_SDFHx1_0``. The views comparison reports
  these 40 lines as differences and fails on them.
* Every model has release 1.2's 1,204 pins and arcs and agrees with the flat
  block within 1.2 ps at the worst pin of each interface. The pessimistic
  figures at 64 request pins of ports 0 and 1 are gone.
* The figures move by up to 108 ps at the worst pin of an interface in
  function mode (134 ps in shift mode), every move of 15 ps or more traced to
  synthesis, placement, repair, the clock tree or the scan order. A cluster
  built on release 1.2's views must be timed again with release 1.3's.

Known and open
~~~~~~~~~~~~~~

The estimates and the model and bench gaps of release 1.0 (below) stand,
since the function did not change. Release 1.2's items on its ECO no longer
apply, because release 1.3 synthesizes the change with the rest of the RTL.
Further:

* Hold at FF is +1.2 ps at sign-off on top of the 8 ps of hold uncertainty,
  at the write data of a second-level TLB macro, whose hold rests on a
  typical-only macro view. The flow's 5 ps margin of the routed ECO covers the
  1.9 to 3.0 ps gap between the layout tool and the sign-off measured on
  release 1.0. Here the gap is 4.2 ps.
* Setup slack fell from +65.9 to +50.3 ps with the new synthesis. The scan
  order is not the cause (run r22n, without it, read +49.6 ps in the layout
  tool).
* 41 scan inputs still have hold buffers: 16 behind the ``scan_in`` ports,
  whose hold budget counts from the mean clock arrival, and 25 between flops,
  21 of them on a step to a later leaf (``make scan-hold``).
* The plan's first estimate was about 85 clusters. The port bands need two
  grid rows each and the channels five points each, which makes 105. The
  spares serve no function of this revision.
* The function-mode SDC refers the core port delays to a spare flop's clock
  pin. A metal-only fix that uses ``spare_band2_0_1_SDFHx1_0`` keeps its
  clock pin on its leaf, or the views are written again.
* The registered-outputs check's farthest flop is 247.4 um from
  ``scan_out[10]``, where chain 10 now ends near the north edge. Shift runs
  at 100 MHz, and ``scan_out``'s worst late arrival fell by 21.0 ps.
* The placed trial's ``constrained`` item cannot run before routing, because
  its extraction needs routed nets, so the placed database's constraints were
  judged by the early sign-off. The routed trial of run r23 was lost with its
  machine, and r24's whole sign-off ran every item of both trials.
* The ECO scripts were tried on the spare base with two trial changes in a
  scratch clone (``runs/e05_eco_on_spare_base.rst``). Their refusals of a
  missing patch, a missing configuration, a changed base, a changed spare and
  a cut change list were seen only there, so no case for them stands in
  ``tests/cases/``. No metal-only fix has yet been made with the spares.
* At the worst VDD point the grid above the rails takes 1.39% of the 1.72%.
  On VSS the rails beyond the via stacks take 1.02%, above their 0.8% share
  (``make ir-split``).

No item of the sign-off is pending or waived, and no check is listed as
``tool:``.

Rebuilding release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is still built by ``git checkout 07bd9bc`` and ``make signoff``
in a clean checkout. Its sign-off's ``lock`` item then fails, naming the
changed ``rtl/`` and ``tb/`` files (``rtl/mmu_miss_path.sv``,
``rtl/mmu_miss_queue.sv``, ``rtl/mmu_registers.sv``,
``rtl/spindletree_mmu.sv``, ``tb/mmu_reference.sv`` and one more), because
the lock now holds revision 1.2's sources. Its ECO patches apply to its own
copies. For run r24's comparison, ``make eco-views`` in a clone of
``07bd9bc`` rebuilt release 1.1's base byte for byte (final DEF
``54001cab...96d3647``, run r20's), made the ECO and wrote its views. Its
model figures equal those of run e03. The ECO's final DEF in that rebuild has
the SHA-256 ``5ef5c170...a0314``. Run r21 recorded no checksum of its ECO DEF,
so that was not compared. Release 1.1 builds from ``e473636`` as before.

Release 1.2
-----------

Release 1.2 of Spindletree-MMU is revision 0x0001_0001 of the register
interface: ``STATUS[3]`` FAULT_RETRIED tells software that a faulting request
was answered with a retry and no record because the fault buffer was full
(``doc/interface.rst``), and ``VERSION`` reads 0x0001_0001. Nothing else
changes at the pins. It is built from commit ``07bd9bc`` and signed off by
run r21, a ``make signoff`` from a fresh clone of that commit with an empty
``build/``, which rebuilt release 1.1, signed it off, made the ECO, signed
that off and ran the own checks on it::

    SIGNOFF PASS spindletree_mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spindletree_mmu_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The rebuilt release-1.1 DEF is byte for byte run r20's (SHA-256
``54001cab...96d3647``). The own checks (scan shift through all 16 chains,
four-state reset, skew, Vt share, registered outputs) and the floorplan check
passed on the ECO database (``runs/r21_release.rst``). The commits after
``07bd9bc`` add the ECO picture's script and make target and CI's installation
of ``patch``, and otherwise only run records, documents, pictures and
``runs/signoff.csv``. None of them changes what ``make signoff`` builds or
signs off.

Why an ECO
~~~~~~~~~~

Release 1.1 was frozen, as a block ready for tapeout is, so the change was
made as a functional ECO on its routed database rather than by running the
flow again: the placement of every start cell is kept, the pins, their order
and the outline are the same, and the sign-off's ``frozen`` check proves it
against release 1.1's DEF. ``rtl/`` and ``tb/`` stay as released; the change
is the pair of patches under ``eco/``, which make applies to copies
(``doc/plan.rst``, section on the ECO). The ECO configuration
``signoff/spindletree_mmu_eco1.toml`` carries release 1.1's goals and the
ECO's own, set from its plan before the first ECO run
(``runs/e01_eco_plan.rst``).
The review findings ECO-1 to ECO-5 on that plan are in the design review,
section "Revision 1.2", with their tests.

What the ECO did
~~~~~~~~~~~~~~~~

* Added the flop ``u_registers.status_fault_retried`` under its RTL name, as
  a scan flop with the inverter behind its inverted output as synthesis keeps
  every register, on the ungated ``clk`` leaf ``clkbuf_leaf_117_clk``, and in
  scan chain 15 (938 to 939 flops) between two walker flops.
* Added 25 gates: 8 for the flop's set and clear terms, 7 for read-data bit
  3's cone copied from the patched netlist, and for read-data bit 0
  (``VERSION``) an OR gate that joins its kept cone with a 9-gate term copied
  from the patched netlist. Removed the 7 gates of bit 3's old cone that
  nothing reads any more.
* Routed only the touched nets again. No hold or repair buffer was needed:
  the new paths have +286.0 ps of setup and +47.2 ps of hold at their five ends.
* The first ECO run copied both read-data cones and missed the
  ``nets_rerouted`` goal by one (126 of 125), and its views showed a port's
  clock-to-output and the core reset paths lengthened by its wiring. The
  released ECO keeps bit 0's cone, takes buffered signals from nearby copies
  and stitches the scan chain away from port nets (``runs/e02_eco_runs.rst``).

Figures
~~~~~~~

From run r21: the frozen database's sign-off, which repeats release 1.1's
run r20, against the ECO database's sign-off. The skew of the own check is
r20's for release 1.1.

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

Views
~~~~~

The ECO's GDS, LEF, Liberty models of both modes at SS, TT and FF, netlist,
SPEF and SDC are built by ``make eco-finish eco-views`` into
``build/eco1/flow`` (``doc/integration.rst``). They were read as the
integrator will read them, on r21's databases (``runs/e03_views.rst``):

* The LEF abstract and both SDC files are byte for byte release 1.1's. Every
  model has the same 1,204 pins and the same arcs.
* All six models, release 1.1's TT and shift-mode models included, agree with
  the flat block's own port timing within 1.2 ps at the worst pin of every
  interface, once the clock port's driver, the uncertainty and the derate that
  the models leave to the cluster are taken off. Release 1.1's reading had
  compared only the function-mode models at SS and FF.
* Figures that moved by 0.5 ps or more between releases 1.1 and 1.2, at SS:
  the register port's outputs -0.9 to +2.9 ps and its inputs -2.3 to +2.1 ps
  (the change itself), ``irq_fault`` +1.1 ps, ``xlt3_pa[31]``'s
  clock-to-output +11.3 ps (354.6 ps of slack left against its budget), a few
  other translation and return pins by up to 2.7 ps, and the shift-mode arc
  from ``rst_n`` +15.5 ps. The integrator needs to change nothing.

Known and open
~~~~~~~~~~~~~~

Release 1.1's open items stand, since the ECO touched 33 cells of 63,846.
Further:

* The ECO's gate that reads the core reset joined the root net of the reset's
  buffer tree, not a copy near it, because the nearest-copy rule measures
  from the gate's other inputs. The worst core reset path lost 13.3 ps and
  keeps 616.2 ps of slack.
* The new flop's scan enable shares a net with the next flop of its chain,
  whose wire grew from 56 to 119 um beside ``xlt3_pa[31]``'s output net
  (+11.3 ps, met by 354.6 ps).
* The ECO adds 25 gates where the RTL change needs about ten. No single net
  of the frozen netlist was proved to be the missing read term of either
  read-data bit, so bit 3 takes a copied cone and bit 0's joining term is
  itself a 9-gate copy. Pairs of nets were not searched.
* The plan proves the next state of the two touched units' registers with a
  solver and compares the others by simulation. The sign-off's ``equiv`` and
  ``rtl`` items prove the whole ECO layout, and the ECO's equivalence check in
  the flow found it equal to the patched RTL.
* No mutant of the sign-off's draws fell in the new logic. Wrong variants of
  the new logic made by hand were each caught by the new bench cases
  (``runs/e02_eco_runs.rst``).
* Fill was taken out and laid again, so the fill cells have new names, and
  every layer changed where the new cells and nets went. The base layers hold
  no spare cells, so a later change cannot be metal-only.
* Release 1.1's thin hold margins, the pessimistic models at 64 request pins
  of ports 0 and 1, the 25 first-pass overflow edges and the VSS rail share
  of the IR drop stand as they were (below).

Rebuilding release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 is still built by ``git checkout e473636`` and ``make signoff``
in a clean checkout, which reproduces run r20's database byte for byte. Its
sign-off's ``lock`` item then fails, naming ``signoff/spindletree_mmu.limits.toml``,
because the locked die-area goal is now 39,200 to 39,610 um2; every other item
is release 1.1's. Release 1.2's ``make signoff`` rebuilds the same database
as its first step.


Release 1.1
-----------

Release 1.1 of Spindletree-MMU is the block as built from commit ``e473636``,
with the RTL unchanged since release 1.0 (frozen at ``ce3624c``). Its figures
come from run r20, a ``make signoff`` from a fresh clone of that commit with
an empty ``build/``, which ended::

    SIGNOFF PASS spindletree_mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` now runs the project's own checks on the same final
database after the sign-off command, and they passed (``runs/r20_release.rst``).
An earlier run of the same layout, r19, had failed one own check, whose rule
was then corrected (``runs/r19_outputs_check.rst``). The documents, pictures
and run records that report r20 were committed after that commit, with the
figures that ``--record`` wrote to ``runs/signoff.csv``. No later commit
changes the RTL, the bench, the flow, the checks or the sign-off
configuration.

What changed
~~~~~~~~~~~~

Release 1.1 removes cells that served no function in release 1.0 and leaves
the function, the testbench and the locked limits as they were. The die-area
goal of the limits was widened down to 36,000 um2 so that a smaller outline
can pass. Each change has its run record:

* Hold buffers (5,910 to 1,417). ``scan_en`` is timed in the flow from the
  mean clock arrival like the scan inputs, not from the clock pin, where it
  failed hold at 3,893 scan enable pins that neither mode times. The flow's
  hold margins come from the measured drift between stages (4 ps, and 5 ps in
  the routed ECO) instead of 15 and 10 ps. Hold repair pads only the ends that
  miss the margin, and uses the kit's delay cells, which are barred from every
  other repair (``runs/r11_hold_buffers.rst``, ``runs/r18_tree_and_eco.rst``).
* Repair buffers (3,932 to 1,466). Timing-driven placement keeps none of its
  trial repairs made under ideal clocks (``runs/r15_repair_buffers.rst``).
* Clock gates (2,086 to 1,583). Synthesis gates registers of at least eight
  bits, which also saves about 1.2 mW of virus power
  (``runs/c01_clock_gate_grain.rst``).
* Clock tree (350 to 214 cells). The tree is built without BUFx4, whose slow
  branches on routed wires had taken the own skew check to 83.6 ps in one run
  (``runs/r18_tree_and_eco.rst``).
* Outline. The core is sized from the recovered cell area, and the macro row
  along the north edge then sets its width: die 174.852 x 226.530 um instead
  of 177.714 x 230.310 um (``runs/r16_outline.rst``).
* Inverters behind the QN-only flops stay. Synthesis could save about 3,100 of
  them if registers might store their complement, but the sign-off's
  register-by-register proof against the RTL then fails
  (``runs/q01_register_polarity.rst``).
* Hand-off and records: the views are built as in release 1.0 and read in
  ``runs/r20_views.rst``; the IR maps have axes, a colour scale and the worst
  point; the sign-off's IR sources are written from the final DEF (``make
  bump-sources``); the port timing takes each output's latest path, which
  explains the 7 ps at ``xlt0_valid`` in release 1.0's views.

Figures
~~~~~~~

All from run r20 (``runs/r20_release.rst``) against release 1.0's run r10:

=================================== ========================== ====================== ======================
Figure                              Specification or goal      Release 1.0 (r10)      Release 1.1 (r20)
=================================== ========================== ====================== ======================
Setup, SS                           850 MHz, both modes        +128.1 ps              +66.0 ps
Hold, FF                            no violation               +13.3 ps               +2.9 ps (shift),
                                                                                      +3.8 ps (function)
Clock skew, sign-off                80 ps                      41.4 ps                45.1 ps
Skew over every register and        80 ps                      65.9 ps                57.8 ps
macro clock pin (own check)
Port register skew                                             7.8 ps                 17.9 ps
Static IR drop (estimate)           2.4% at virus power        1.78% VDD, 1.06% VSS   1.70% VDD, 1.42% VSS
Virus power (estimate)              at most 34.0 mW (goal)     34.0 mW                32.1 mW
Die                                 36,000 to 40,930 um2,      177.714 x 230.310 um,  174.852 x 226.530 um,
                                    aspect 1.28 to 1.32        40,929 um2, 1.296      39,609 um2, 1.296
Core                                                           40,053 um2             38,747 um2
Utilization                         48%                        47.6%                  47.4%
Placed cells                        at most 66,000 (goal)      71,258                 63,846
Hold buffers                        at most 2,950 (goal)       5,910                  1,417
Repair buffers                                                 3,932                  1,466
Clock gates                                                    2,086                  1,583
Inverters behind QN                                            10,854                 11,102
Clock tree cells                                               350                    214
Cell area, no taps (um2)                                       11,160                 10,479
Cells at synthesis                                             59,817                 59,310
Global-route overflow, first pass                              13 edges               25 edges
DRC, LVS, router markers            clean                      clean, 0               clean, 0
SLVT share                          at most 32%                3.6%                   2.4%
Throughput, latencies               3.4 per ns, 5 and 9        3.4014, 4 and 9        3.4014, 4 and 9
Coverage                            90%                        99.75%, 99.09%         99.75%, 99.09%
Mutants                             85% of 30, 70% of 20       29 of 30, 20 of 20     29 of 30, 20 of 20
=================================== ========================== ====================== ======================

Known and open
~~~~~~~~~~~~~~

The estimates and the model and bench gaps of release 1.0 (below) stand
unchanged, because the RTL, the testbench and the models did not change.
Further:

* Hold margins are thinner by design. Hold at FF is +2.9 ps in shift mode
  and +3.8 ps in function mode at sign-off, both at inputs of second-level
  SRAMs or register-port flops, on top of the 8 ps of hold uncertainty that
  the specification asks for. The flow's routed ECO aims at 5 ps, because
  sign-off read hold 1.9 to 3.0 ps below the layout timer. The thinnest input
  hold is +7.3 ps (``req3_va[14]``, function mode, FF).
* Setup slack fell from +128.1 to +66.0 ps. The worst paths now run from the
  walkers' state to the memory port's request slots, and the worst slack
  moved by tens of ps between runs that differed only in hold repair.
* Utilization is 47.4%, not 48%: the macro row sets the narrowest core, so
  the cells no longer set the outline.
* The 11,102 inverters behind the QN-only flops stay, as the price of a
  register-by-register proof against the RTL (``runs/q01_register_polarity.rst``).
* The global router's first pass left 25 edges one track over (13 in r10),
  each with free tracks on other layers, and detailed routing ended with no
  markers.
* At the worst VDD point the grid above the rails takes 1.37% of the 1.70%,
  within its 1.4% share. On VSS the rails beyond the via stacks take 1.03%,
  above their 0.8% share (``make ir-split``).
* The function-mode timing models ask for up to 13.4 ps more setup and
  17.6 ps more hold than the block needs (SS) at 64 request pins of ports 0
  and 1. The error lies in the model writer of the layout tool and is
  pessimistic (``runs/r20_views.rst``). The TT and shift-mode models were
  not compared with the flat block.
* The scan inputs still take about 330 hold buffers, most between neighbouring
  flops on different clock leaves. Ordering the chains by leaf after the tree
  was not built (``runs/r11_hold_buffers.rst``).

No item of the sign-off is pending or waived, and no check is listed as
``tool:``.

Rebuilding release 1.0
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 is still built by ``git checkout b9de15a`` and ``make signoff``
in a clean checkout. Its sign-off's ``lock`` item now fails, because the
locked limits' die-area goal was widened for release 1.1 (only that file
differs, as ``signoff lock`` in such a checkout reports). Release 1.0's own
figures are those of run r10 below.

Release 1.0
-----------

Release 1.0 of Spindletree-MMU is the block as built from commit
``b9de15a``. The RTL was frozen at ``07b38d3`` and changed once after the
freeze, in ``ce3624c``, for a retry without a second-level lookup that the
cycle model found (``runs/rtl_freeze.rst``). Its figures come from run
r10, a ``make signoff`` from a fresh clone of that commit with an empty
``build/``, which ended::

    SIGNOFF PASS spindletree_mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks pass on the same database (``runs/r10_release.rst``).
The documents, pictures and run records that report r10 were committed after
that commit, together with the figures that ``--record`` wrote to
``runs/signoff.csv``. No commit before release 1.1 changed the RTL, the
bench, the flow or the sign-off configuration again.

Delivered
~~~~~~~~~

* RTL (``rtl/``) and the behavioural SRAM models (``models/``).
* The specification (``doc/interface.rst``), the plan with the measured
  figures (``doc/plan.rst``), the integration notes with every timing
  exception and the integrator's requirements (``doc/integration.rst``), the
  design review table (``doc/design_review.rst``) and the ordering rules with
  their Murphi models (``doc/ordering.rst``, ``model/``), the cycle model at
  the pipeline as built.
* The self-checking testbench and reference model (``tb/``), twelve runs in
  Verilator and in the four-state simulator, both resets at the minimum
  overlap among them. Every surviving mutant has a killing test or a written
  equivalence argument (``runs/m01_surviving_mutants.rst``).
* The flow from RTL to GDS (``flow/``, ``constraints/``, ``tools/``) and the
  sign-off configuration (``signoff/``).
* The hand-off views, built by ``make finish views`` from a checkout: the
  routed database, GDS, netlist, SPEF, LEF abstract, Liberty timing models of
  both modes at SS, TT and FF, and the SDC of each mode. Their files and the
  conventions of the timing models are listed in ``doc/integration.rst``, and
  run r10's reading of them is in ``runs/r10_views.rst``.
* The virus IR maps ``doc/ir_map_vdd.png`` and ``doc/ir_map_vss.png`` from run
  r10's routed database.

Figures
~~~~~~~

All from run r10 (``runs/r10_release.rst``), except where named:

=================================== ========================================= =========================================
Target                              Specification                             Release 1.0
=================================== ========================================= =========================================
Setup, SS                           850 MHz (1.176 ns), both modes            +128.1 ps (function mode)
Hold, SS and FF                     no violation                              +13.3 ps (FF, both modes)
Clock skew                          80 ps                                     41.4 ps, 65.9 ps over every register
                                                                              and macro clock pin (own check)
Static IR drop (estimate)           2.4% at virus power                       1.78% VDD, 1.06% VSS at 34.0 mW
Outline                             40,520 to 40,930 um2, aspect 1.28 to 1.32 40,929 um2, 1.296, 47.6% utilization
Throughput                          3.4 translations per ns                   3.4014
Micro-TLB and second-level hit      at most 5 and 9 cycles                    4 and 9
Cells                               about 50,000 placed                       59,817 synthesized, 71,258 placed
DRC, LVS, routing                   clean                                     clean
Coverage                            90% of lines and branches                 99.75% and 99.09%
Mutants                             85% of 30, 70% of 20 in control           29 of 30, 20 of 20
=================================== ========================================= =========================================

Known and open
~~~~~~~~~~~~~~

Estimates:

* The SRAM and register-file Liberty views are typical only. Timing through
  the macros is checked at SS and FF with a 10% derate on those views, so
  every figure that depends on macro timing is an estimate.
* The macros draw the specification's per-macro power (16.1 mW of the
  virus power), not their own. The power figure and both IR drops rest on it
  and are estimates.

Cell count:

* The block has 59,817 cells at synthesis and 71,258 placed, against the
  specification's estimate of about 50,000 placed. Every micro-TLB size in
  the accepted range lay above that estimate (run s01), so the smallest (12)
  was chosen. A micro-TLB entry costs about 1,264 cells over the four ports,
  because a fill compares against every entry to clear overlapping ones. The
  kit's scan flop has only a QN output, which takes 10,854 inverters, and hold
  repair adds 5,910 buffers. The breakdown is in ``doc/plan.rst``. The design
  was neither padded nor cut to meet the estimate.

Thinnest margins:

* Hold at FF is +13.3 ps in both modes, at a walk-cache tag SRAM
  write-data pin, against the ECO's 10 ps margin. The thinnest input hold is
  +15.5 ps (``req3_va[18]``, function mode, FF).
* The second-level hit takes 9 cycles against the limit of 9, so no cycle is
  spare on that path.
* The own skew check reads 65.9 ps against 80 ps.
* At the worst VDD point the grid above the rails takes 1.51% of the 1.78%,
  above its planned 1.4% share (``doc/plan.rst``).
* The invalidation run of the cycle model takes about 190 s of its 300 s
  limit on the build machine.

Model and bench gaps:

* The cycle model checks the remap and the invalidation in two runs, so a
  remap across an invalidation is not checked. Its merge onto a walk started
  in the same cycle is modelled but never reached at the model's size, and a
  five-entry miss buffer never fills there, so the stall itself is checked
  only in a reduced copy. The order-window part of the sweep admission rule is
  not modelled.
* The reset overlap of 8 core cycles rests on the 3 edges that the bench
  measured in the worse clock-enable phase. The margin for the asynchronous
  sampling of the pins is argued, not simulated.
* Survivor 25 of the mutation draw (the reset value of one port's order
  number) is argued equivalent in ``runs/m01_surviving_mutants.rst``. No formal
  tool was run on it, and the sign-off still lists it as a survivor.
* The case that kills survivor 1 bounds a walk's answer at 1,200 cycles under a
  stream of second-level hits. The specification gives no such bound, so the
  bound is the bench's own reading of the rule that every request is answered.
* The check of ``sweep_full_queue_retry`` that no miss is retried before the
  invalidation's write response assumes that the response follows the end of
  the sweep within 4 cycles, as it does in the RTL.

Physical design:

* The plan's hand-placed clock trunk was not built. The tree builder's tree met
  the skew target (41.4 ps at sign-off).
* The timing models leave out the clock port's driver and the clock
  uncertainty, and their clock-to-output arcs are not derated. The cluster
  applies its own (``doc/integration.rst``).

No item of the sign-off is pending or waived, and no check is listed as
``tool:``.
