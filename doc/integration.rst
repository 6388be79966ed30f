Integration notes
=================

Spindletree-MMU is a flat hard block, placed once in each of the eight
graphics processing clusters. Its clients sit on the SM crossbar to the west,
the L2 crossbar to the east, and the register port and fault interrupt reach
the cluster's control fabric on the north edge. These notes give what the
cluster must provide around it. The protocols themselves are specified in
``interface.rst`` and the block's budgets in ``plan.rst``.

Clocks
------

The block has one clock pin, ``clk``, at the centre of the south edge, driven
at 850 MHz in function mode and 100 MHz in scan shift.

The register port runs on ``axi_clk``, which the block makes from ``clk`` by
a clock gate. The cluster provides the gate's enable on ``clk_axi_en``:

* It must be high in the core cycle before each rising edge of the 425 MHz
  clock of the AXI4-Lite master, and low in the other cycles. ``axi_clk``
  then rises on the same core edge as the master's clock.
* It must alternate, high in one core cycle and low in the next, including
  while either reset is asserted. The block's constraints take ``axi_clk`` as
  exactly half the core clock.
* It should come from a flop on ``clk`` in the clock controller that also
  makes the master's clock, so that it meets the 560 ps input budget.
* The master's 425 MHz clock must be derived from the same source as ``clk``,
  with its rising edges on rising edges of ``clk``.

In shift mode ``scan_en`` opens the gate and ``clk_axi_en`` has no effect.

Resets
------

``rst_n`` resets the core and ``rst_axi_n`` the register port. Both are active
low and may be driven asynchronously, since the block synchronizes both edges
of each. The cluster must keep to the following:

* The clients of the four request ports are reset together with the core,
  because a core reset drops the requests in flight without an answer.
* The L2 is not reset with one slice. The block protects its memory IDs
  across a core reset alone, so the L2 simply answers what it has taken,
  whenever it can.
* Both resets together, which clear those protections, are applied only at
  power-on or while the L2 holds no request of this slice.
* The AXI4-Lite master shares ``rst_axi_n``, as AXI requires. A register-port
  reset drops the transfers in progress without a response.
* Each reset is held for at least 3 cycles of its own clock with the clock
  running (6 core cycles for ``rst_axi_n``, with ``clk_axi_en`` alternating).
* At power-on both resets are asserted together, overlapping for at least
  8 core cycles, so that the memory-ID flags are cleared. The block itself
  needs 3 core edges that sample both pins low when the overlap begins on a
  core edge that is not an ``axi_clk`` edge, and the rest is margin for the
  asynchronous pins.
* A shorter overlap leaves the eight memory-ID flags as they were. Flags set
  by walks outstanding at the reset stay set, and at power-on they keep their
  power-up values. The L2 side is idle by then, so no response clears them,
  and every walker with a set flag holds its walks for good until both resets
  are applied again with enough overlap. An invalidation only turns those
  walks into retry returns.

After a core reset all registers are 0. Software writes ``CONTEXT_BASE_*`` and
``CONTROL`` again before it expects translations or interrupts. Requests may
be offered at once. They are taken once the block has started its
invalidate-all sweep and translated once the sweep has ended.

Timing exceptions
-----------------

The block is timed in two modes, each with its own constraints
(``constraints/func.sdc`` and ``constraints/shift.sdc``). Every path between
``clk`` and ``axi_clk`` is a single-cycle path, and there is no multicycle
path. The table lists every exception of both files, in their order. The
endpoint counts come from ``make exception-endpoints`` on the final database
of run r24, with each file loaded alone and, for the case analyses, the
constant taken off. With the false paths in place, no hold path from either
reset pin is timed in either mode.

====== ================= ============== ====================== ========== ========================================
Mode   Kind              From           To                     Endpoints  Reason
====== ================= ============== ====================== ========== ========================================
func   case analysis 0   ``scan_en``    scan enables of every  16,584     Function mode: the flops load their
                                        flop and clock gate               data, and the clock gates follow their
                                                                          enables
func   case analysis 0   ``test_mode``  reset bypass muxes     1,982      Function mode: the reset synchronizers
                                                                          are in use
func   max delay 1,176   ``rst_n``,     first synchronizer     2          Asynchronous pins: the wire to the first
       ps, no clock      ``rst_axi_n``  stage of each domain              stage is bounded to one core period
       latency
func   false path, hold  ``rst_n``,     first synchronizer     2          A synchronizer's first stage needs no
                         ``rst_axi_n``  stage of each domain              hold check on an asynchronous input
shift  case analysis 1   ``scan_en``    scan enables of every  16,584     Shift mode: every flop loads from its
                                        flop and clock gate               chain and every clock gate is open
shift  case analysis 1   ``test_mode``  reset bypass muxes     1,982      Shift mode: the reset pins drive the
                                                                          internal resets past the synchronizers
shift  max delay 5,000   ``rst_n``,     every register that    1,913 and  Still asynchronous pins, now reaching
       ps, no clock      ``rst_axi_n``  the reset reaches      84         the reset logic directly: bounded to
       latency                                                            half the shift period
shift  false path, hold  ``rst_n``,     every register that    1,913 and  An asynchronous reset has no hold
                         ``rst_axi_n``  the reset reaches      84         relation to the shift clock
====== ================= ============== ====================== ========== ========================================

In the shift mode, ``rst_n`` reaches 1,913 endpoints and ``rst_axi_n`` 84.
The tester holds both resets steady while the chains shift.

Input timing at the pins
------------------------

The block's port budgets count from its mean clock arrival at the registers,
not from the ``clk`` pin. The sign-off measured that arrival at 228 ps at SS,
167 ps at TT and 134 ps at FF (run r24). An input's outside delay of 560 ps,
for example, therefore ends 560 ps after the clock reaches the block's
registers.

Every input is checked for hold with a minimum outside delay of 0 ps from the
same arrival and 8 ps of hold uncertainty. The partner's data must not change
before the block's mean clock arrival, which at the ``clk`` pin is a hold
requirement of up to 101 ps at FF and 146 ps at SS (the worst input of any
interface in the timing models, which hold no uncertainty). The thinnest
margin at an input is +6.3 ps, at ``axi_wdata[7]`` in function mode at FF, and
+3.5 ps at the same pin in shift mode (``make port-timing`` on run r24's
database), so the cluster must not start
its input paths earlier than the block's budgets assume. The Liberty models
give the hold requirement of each pin at each corner.

Handshakes with the partners
----------------------------

The partners follow the handshakes of ``interface.rst``. Three points matter
most at integration:

* ``retP`` has no ready, so the clients must take every return in the cycle
  it is offered.
* A valid output can fall without a transfer just after the edge at which
  the reset behind it takes hold. Partners that are not reset with it (the L2
  crossbar on ``xltP`` and on the memory port) must allow this and must not
  treat the transfer as made.
* An invalidation completes only after the translations made before it have
  left the block, so its write response also waits on ``xltP_ready``.

Software
--------

* The write response of ``INV_COMMAND`` is the completion of the
  invalidation. Software must wait for it before it reuses any memory that
  held page tables or pages covered by the command. No later indication
  exists.
* Clients must resend every request answered with a retry return.
* From revision 1.2 (``VERSION`` 0x0001_0001, releases 1.2 and 1.3),
  ``STATUS[3]`` tells software that a faulting request was retried without a
  record because the fault buffer was full. Software that must account for every fault reads
  ``STATUS``, drains the fault buffer, writes 1 to bit 3 and reads the
  records again. Drivers that also serve releases 1.0 and 1.1 read
  ``VERSION`` first, since there the bit reads 0.
* From revision 1.3 (``VERSION`` 0x0001_0003, release 1.4), ``CONTROL[1]``
  RETRY_IRQ_ENABLE lets FAULT_RETRIED raise ``irq_fault`` as well:
  ``irq_fault`` is (IRQ_ENABLE and a fault count that is not 0) or
  (RETRY_IRQ_ENABLE and FAULT_RETRIED), from the same ``axi_clk`` flop, which
  ``STATUS[2]`` reads. With the enable set the pin is high no later than 8
  core cycles after the retry return that set the bit, and it falls within 4
  core cycles after the clearing write to ``STATUS``, or the write that clears
  the enable, takes effect, unless the other term holds it. Both enables are
  written with ``wstrb[0]`` and cleared by the core reset only; the
  register-port reset holds the pin low while it lasts and keeps both enables
  and the bit. A driver sets both enables, and on the interrupt reads
  ``STATUS``, pops the records until the count is 0, and when bit 3 was set
  writes 1 to it and reads the records again. Before revision 1.3
  ``CONTROL[1]`` reads 0 and ignores writes, so a driver that serves older
  releases reads ``VERSION`` first. The pin, its timing and the interrupt's
  polarity are those of release 1.3.

When software must invalidate, and how it reads and replays faults, is given
in ``interface.rst``.

Physical integration
--------------------

Pins
~~~~

======== ======================================================================
Edge     Pins
======== ======================================================================
West     Requests and returns, each port's pins inside its own band, port 0
         southmost
East     Translations, each port's pins inside that port's band. The memory port
         in the north half
North    Register port, ``irq_fault`` and ``clk_axi_en``
South    ``clk`` at the centre, both resets, scan and test pins
======== ======================================================================

Horizontal edges carry pins on M5 and M7, vertical edges on M4 and M6. The
block routes signals on M1 to M7, and its M8 and M9 carry the power mesh.

Power and bumps
~~~~~~~~~~~~~~~

The block is fed directly from the package's bumps. VDD and VSS bumps sit on
the package's 50 um grid at (50 i, 50 j) measured from the die's lower-left
corner, VDD where i + j is even and VSS where it is odd. At the planned
outline that gives 20 sites. Each bump lands on the block's M9 straps under
its 16 um pad. The block must therefore be placed with its lower-left corner on
a grid point of the package.

IR-drop limits are shared between the levels, since their drops add. The
block holds its static drop within 3% per rail at 1.25 times power-virus power,
counted from the M9 strap points under the bumps to the cell pins. The drop in
the bumps, the package and the board must fit the chip's own limit less that
3%.

Spare cells
~~~~~~~~~~~

Release 1.3 is a new GDS with the pins, the abstract's outline and pins and
the register interface of release 1.2. It adds 105 clusters of spare cells
(1,470 cells, 125.5 um\ :sup:`2`), spread over every region of the core so
that each site lies within 20 um of one: 18 in each port band, nine in the
row band under the macro row, five in each of the four channels between the
macro columns and two under each walk-cache stack (the plan, section
"Spare cells"). They are named ``spare_<cluster>_<cell>_<index>`` and stand in
the GDS, the netlist and the SPEF. Their inputs are tied low in the cluster and
their outputs are open, so they have no arc in the timing models. The spare
flops sit on ungated leaves of the core clock and count among the clock pins
of the skew figures. A later fix to the block can then be made in metal and
via layers alone, with every cell in its place.

Release 1.4 is such a fix: revision 1.3 of the register interface, built from
14 spares of two clusters in channel 1 (``channel1_0_0`` and
``channel1_0_1``: 1 flop, 3 inverters, 4 NOR2, 3 NAND2, 2 AOI22, 1 OAI21),
with every cell, fill included, in release 1.3's place (the plan, section
"Release 1.4: metal-only ECO"). Its GDS differs from release 1.3's only in
M1, V1, M2, V2, M3, V3 and M4; every base layer and V4 to M9 are equal, so
those seven masks are the ones to make again. The new register is the spare
flop ``spare_channel1_0_0_SDFHx1_0``, which keeps its name and its clock
leaf; it sits in scan chain 6, which grows to 940 flops (the others keep 939,
and chain 15 its 938), so a full load takes 940 shift cycles. 1,456 spares
remain, 103 clusters with their full mix.

Hand-off views
~~~~~~~~~~~~~~

Release 1.3's views are built in ``build/flow`` by ``make finish views``, and
``make signoff`` builds them before it signs the block off. The base must
rebuild byte for byte, and ``make check-base`` compares the final DEF with the
released checksum. Release 1.2's views are those of its commit ``07bd9bc``,
built there by ``make signoff`` into ``build/eco1/flow`` under the same file
names.

======================= ==================== =========================================
View                    Target               File under ``build/flow/``
======================= ==================== =========================================
Routed database         ``make finish``      ``results/12_final.odb``, DEF ``results/12_final.def``
GDS                     ``make finish``      ``results/spindletree_mmu.gds``
Netlist                 ``make finish``      ``results/12_final.v``
SPEF                    ``make finish``      ``results/12_final.spef``
LEF abstract            ``make views``       ``views/spindletree_mmu.lef``
Liberty, function mode  ``make views``       ``views/spindletree_mmu_{SS,TT,FF}.lib``
Liberty, shift mode     ``make views``       ``views/spindletree_mmu_shift_{SS,TT,FF}.lib``
SDC by mode             ``make views``       ``views/spindletree_mmu_{func,shift}.sdc``
======================= ==================== =========================================

The IR-drop maps of the virus run are ``doc/ir_map_vdd.png`` and
``doc/ir_map_vss.png``, made by ``make ir-map`` from the voltage files of the
sign-off in run r24. At 32.3 mW of virus power the worst VDD point is 12.1 mV
(1.72%) down and the worst VSS point 9.9 mV (1.42%) up, both at the macro
clock leaf ``clkbuf_macro_6`` (142.7, 224.9 um) at the north edge, between
the two walk-cache stacks. The macros' part of that power is the
specification's per-macro figure, so both are estimates.

Each timing model is written in a session of its own, with one corner loaded,
from the mode's constraints without their driving cells. The written SDC of
each mode is self-contained (port delays refer to a register clock pin near
the block's mean clock arrival) and has no driving cells either, so the
cluster's own drivers apply. The models follow three conventions that the
cluster's constraints must make up for:

* The clock port's driver is not in the arcs. The cluster's own clock buffer
  drives ``clk``.
* The model holds no clock uncertainty. The cluster applies its own.
* The setup and hold checks of the model include the block's 5% derates, but
  its clock-to-output arcs are not derated. The cluster must apply its 5%
  derate to the block's delays, or the early clock-to-output reads about
  17 ps late at SS (9 to 12 ps at FF) and hold at the cluster looks better
  than it is.

Run r24 read release 1.3's views as the cluster will, all six models
included, and compared them with release 1.2's (``runs/r24_views.rst``). The
abstract is byte for byte release 1.2's: 174.852 x 226.530 um, the size of
the routed block, with its 1,204 signal pins at the layer and place of the
routed DEF, on the sides given above. Its power pins are the M9 straps, 17 of
VDD and 18 of VSS, 2 um wide at a 10 um pitch. Less the three conventions
above, all six models agree with the flat block within 1.2 ps at the worst
pin of every interface and within 2.1 ps at every pin. The 64 request pins of
ports 0 and 1, at which the models of releases 1.1 and 1.2 asked up to
11.6 ps more setup and 9.3 ps more hold than the block needs
(``runs/r20_views.rst``, ``runs/e03_views.rst``), now agree within 1 ps.

Release 1.3 keeps release 1.2's pins, layers, arcs, budgets and SDC
commands, but its base is synthesized and laid out anew, so the figures in
the models move by up to 108 ps at the worst pin of an interface in function
mode (134 ps in shift mode). A cluster built on release 1.2's views must be
timed again with release 1.3's. In the written function-mode SDC the core
port delays refer to the clock pin of the spare flop
``spare_band2_0_1_SDFHx1_0``, whose arrival is nearest the mean. A later fix
that uses that flop keeps its clock pin on its leaf, or the SDC is written
again.

Release 1.4's views are written the same way from the ECO's final database
into ``build/eco2/flow/views`` (``make eco-views``), under the same file
names, and were compared with release 1.3's (``make compare-views``, run
e07):

* The LEF is equal pin for pin (1,206 pins, the same layers and places), and
  the abstract's size and obstructions are unchanged.
* Both SDC files have release 1.3's 2,957 and 2,953 commands, equal. The
  function-mode core port delays still refer to ``spare_band2_0_1_SDFHx1_0``'s
  clock pin, a spare that release 1.4 leaves unused; the register-port delays
  refer to ``u_registers.ar_held``.
* Every model has release 1.3's pins and arcs, and no interface difference
  was found. The figures that move by 0.05 ps or more are at the register
  port and ``irq_fault``: the late clock-to-output of ``axi_awready`` and the
  arcs from ``rst_axi_n`` rise by up to 13.8 ps at SS (7.8 at TT, 5.5 at FF),
  because the register-port reset net ``_040696_``, which gates the port's
  outputs, gained the branch to the new interrupt term (its load from 8.3 to
  9.4 fF, its slew from 135 to 152 ps); ``irq_fault``'s clock-to-output moves
  by up to 1.4 ps for the same reason, and the register port's setup and hold
  checks by at most 0.3 ps. The worst of these outputs keeps 785 ps of slack
  against its budget in the layout tool.

The shift models time scan shift at 100 MHz at the cluster. Only
``scan_in``, ``scan_out`` and the held functional pins have arcs there, with
the 3,000 ps windows of ``constraints/shift.sdc``. The SRAM Liberty is typical
only, so the block's timing through the macros rests on typical SRAM figures
and is an estimate at the SS and FF corners.
