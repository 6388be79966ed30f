Integration notes
=================

Spindletree-MMU is a flat hard block, placed once in each of the eight
graphics processing clusters. Its clients sit on the SM crossbar to the west,
the L2 crossbar to the east, and the register port and fault interrupt reach
the cluster's control fabric on the north edge. The same GDS serves the
cluster at 850 MHz and in its 1 GHz grade. These notes give what the cluster
must provide around it. The protocols themselves are specified in the
interface specification and the block's budgets in the plan.

Clocks
------

The block has one clock pin, ``clk``, at the centre of the south edge. In
function mode it is driven at 850 MHz, or at 1 GHz in the faster grade, and
in scan shift at 100 MHz. The cluster times the block with the SDC view of
its grade:

============ ========== =========================== =================================
Use          ``clk``    ``axi_clk`` and the master  SDC view
============ ========== =========================== =================================
850 MHz      1.176 ns   2.352 ns (425 MHz)          ``spindletree_mmu_func.sdc``
1 GHz grade  1.000 ns   2.000 ns (500 MHz)          ``spindletree_mmu_func_1ghz.sdc``
Scan shift   10 ns      gate open                   ``spindletree_mmu_shift.sdc``
============ ========== =========================== =================================

The register port runs on ``axi_clk``, which the block makes from ``clk`` by
a clock gate. The cluster provides the gate's enable on ``clk_axi_en``:

* It must be high in the core cycle before each rising edge of the clock of
  the AXI4-Lite master (425 MHz, or 500 MHz in the 1 GHz grade), and low in
  the other cycles. ``axi_clk`` then rises on the same core edge as the
  master's clock.
* It must alternate, high in one core cycle and low in the next, including
  while either reset is asserted. The block's constraints take ``axi_clk`` as
  exactly half the core clock.
* It should come from a flop on ``clk`` in the clock controller that also
  makes the master's clock, so that it meets the 560 ps input budget.
* The master's clock must be derived from the same source as ``clk``, with
  its rising edges on rising edges of ``clk``.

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

The block is timed in two modes. Function mode has one constraints file for
each grade (``constraints/func.sdc`` and ``constraints/func_1ghz.sdc``),
which differ only in the core clock's period and in the reset pins' maximum
delay, which is one core period. Shift mode has ``constraints/shift.sdc``.
Every path between ``clk`` and ``axi_clk`` is a single-cycle path, and there
is no multicycle path. The table lists every exception, in the files' order.
The endpoint counts come from ``make exception-endpoints`` on the base's
final database of run r67, with ``constraints/func.sdc`` and
``constraints/shift.sdc`` each loaded alone and, for the case analyses, the
constant taken off. With the false paths in place, no hold path from either
reset pin is timed in either mode.

====== ================= ============== ====================== ========== ========================================
Mode   Kind              From           To                     Endpoints  Reason
====== ================= ============== ====================== ========== ========================================
func   case analysis 0   ``scan_en``    scan enables of every  16,587     Function mode: the flops load their
                                        flop and clock gate               data, and the clock gates follow their
                                                                          enables
func   case analysis 0   ``test_mode``  reset bypass muxes     1,982      Function mode: the reset synchronizers
                                                                          are in use
func   max delay 1,176   ``rst_n``,     first synchronizer     2          Asynchronous pins: the wire to the first
       ps (1,000 ps at   ``rst_axi_n``  stage of each domain              stage is bounded to one core period
       1 GHz), no clock
       latency
func   false path, hold  ``rst_n``,     first synchronizer     2          A synchronizer's first stage needs no
                         ``rst_axi_n``  stage of each domain              hold check on an asynchronous input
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

Shift mode times ``scan_en`` as an input with the held pins' window, 3,000 ps
late and 0 ps early from the mean clock arrival at the registers, so setup
and hold are checked from it to all 16,587 scan enable and clock-gate test
pins, and the shift-mode views carry its arcs. With ``scan_en`` free, the
flops' data paths and the clock gates' enables are timed in shift mode as
well. The tester must hold ``scan_en`` within that window of the shift
clock.

Port timing
-----------

The port budgets of the interface specification count from the block's mean
clock arrival at its registers, not from the ``clk`` pin: the mean over the
register clock pins of ``clk``, counted from the clock source in front of the
constraints' driving cell. An input's outside delay of 560 ps therefore ends
560 ps after the clock reaches the block's registers.

The table gives the worst port of each interface in flat timing of the base's
final database of run r67 (``make port-timing``, the layout tool with the flow's extraction), setup at
SS and hold at FF, in ps:

========================================= ========= ========= ========== ==========
Interface                                 Setup,    Setup,    Hold,      Hold,
                                          850 MHz   1 GHz     function   shift
========================================= ========= ========= ========== ==========
West ``reqP_*`` in                        +226.9    +50.9     +12.7      +13.5
West ``reqP_ready`` out                   +299.4    +123.4    +83.3      +86.1
West ``retP_*`` out                       +279.3    +103.3    +64.8      +69.1
East ``xltP_*`` out                       +283.6    +107.6    +55.3      +59.0
East ``xltP_ready`` in                    +274.6    +98.6     +15.8      +16.6
East ``mem_req_*`` out                    +364.9    +188.9    +51.7      +43.7
East ``mem_req_ready`` in                 +275.9    +99.9     +17.9      +18.7
East ``mem_rsp_*`` in                     +392.3    +216.3    +12.8      +13.6
East ``mem_rsp_ready`` out                +307.0    +131.0    +62.2      +62.9
North ``clk_axi_en`` in                   +352.2    +176.2    +42.8      +43.6
North register port in                    +854.5    +502.5    +9.5       +7.0
North register port out                   +938.0    +586.0    +53.4      +41.7
North ``irq_fault`` out                   +959.1    +607.1    +76.3      +67.1
South ``scan_in`` in                      +370.6    +194.6    +13.3      +14.0
South ``scan_out`` out                    +426.1    +250.1    +44.2      +44.9
South resets, maximum delay               +983.0    +807.0    not timed  not timed
========================================= ========= ========= ========== ==========

At every core interface the 1 GHz setup slack is exactly 176 ps below the
850 MHz figure, and at the register port and ``irq_fault`` 352 ps below it,
because the budgets are the same in ps. Hold does not depend on the period,
so the function-mode hold figures hold at both grades. The thinnest setup at
1 GHz is +50.9 ps at ``req0_valid``. The worst output of each core interface
is a reset-gated valid or ready whose path starts at the core reset
synchronizer, and that of the register port starts at the register-port
reset synchronizer. In shift mode every port keeps more than 6.2 ns of setup
(``scan_en`` the least, +6,340.1 ps at SS, and +67.2 ps of hold at FF), and
the reset pins' maximum delay keeps +1,569.9 ps (``rst_axi_n`` at SS).

Every input is checked for hold with a minimum outside delay of 0 ps from the
mean clock arrival and 8 ps of hold uncertainty. The thinnest margins are
+9.5 ps at ``axi_araddr[4]`` in function mode and +7.0 ps at the same pin in
shift mode, both at FF, so the cluster must not start its input paths
earlier than the block's budgets assume. The Liberty models give the hold
requirement of each pin at each corner. The sign-off figures of the release
run are in the release notes, section "Release 2.4".

Handshakes with the partners
----------------------------

The partners follow the handshakes of the interface specification. Three
points matter most at integration:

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
* From revision 1.3 (``VERSION`` 0x0001_0003, releases 1.4 and 2.0),
  ``CONTROL[1]`` RETRY_IRQ_ENABLE lets FAULT_RETRIED raise ``irq_fault`` as
  well:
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
* From revision 1.4 (``VERSION`` 0x0001_0004, release 2.3), ``INV_COMMAND``
  acts only when ``wstrb[0]`` is set; a write with it clear does nothing and
  is answered at once, so a driver writes the command with ``wstrb[0]`` set.
  ``COUNT_WALKS`` also counts each walk repeated from the context entry.
  After a register-port reset that dropped a command's response, the command
  still completes (``STATUS[0]`` falls when it has), other writes are
  answered at once and a new command waits for it. A driver that polled
  ``STATUS[0]`` after such a reset keeps working.
* From revision 1.5 (``VERSION`` 0x0001_0005, release 2.4), a register write
  of which one part is taken at the first ``axi_clk`` edge after the core's
  internal reset asserts is answered with SLVERR and has no effect, as the
  interface specification states, also when the core reset is the shortest
  and its other part is taken after release. Before, such a write was
  performed and answered OKAY.

When software must invalidate, and how it reads and replays faults, is given
in the interface specification.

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

Release 1.4 was such a fix: revision 1.3 of the register interface, built from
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

Releases 2.0, 2.3 and 2.4 are new all-layer layouts, so every mask is made
again and release 1.4's use of the spares does not carry over. Release 2.4 is
revision 1.5 of the RTL, and the base carries the 105 clusters again, all
unused. The floorplan check on the final database of run r67 finds 1,470
spare cells in 105 clusters, their 2,520 inputs on the cluster ties, their
1,260 outputs without a load and the farthest site 16.7 um from a cluster.
The 16 scan chains hold 939 flops each (15,024 scan flops), so a full load
takes 939 shift cycles.

Hand-off views
~~~~~~~~~~~~~~

Release 2.4's views are built in ``build/flow`` by ``make finish views``, and
``make signoff`` builds them before it signs the block off. The base must
rebuild byte for byte, and ``make check-base`` compares the final DEF with the
released checksum. Release 1.4's views are those of its commit ``fedb293``,
built there by ``make signoff`` into ``build/eco2/flow`` under the same file
names.

=============================== ==================== ===============================================
View                            Target               File under ``build/flow/``
=============================== ==================== ===============================================
Routed database                 ``make finish``      ``results/12_final.odb``, DEF ``results/12_final.def``
GDS                             ``make finish``      ``results/spindletree_mmu.gds``
Netlist                         ``make finish``      ``results/12_final.v``
SPEF                            ``make finish``      ``results/12_final.spef``
LEF abstract                    ``make views``       ``views/spindletree_mmu.lef``
Liberty, function mode          ``make views``       ``views/spindletree_mmu_{SS,TT,FF}.lib``
Liberty, shift mode             ``make views``       ``views/spindletree_mmu_shift_{SS,TT,FF}.lib``
SDC, function mode at 850 MHz   ``make views``       ``views/spindletree_mmu_func.sdc``
SDC, function mode at 1 GHz     ``make views``       ``views/spindletree_mmu_func_1ghz.sdc``
SDC, shift mode                 ``make views``       ``views/spindletree_mmu_shift.sdc``
=============================== ==================== ===============================================

The abstract and the function-mode models are written from the 1 GHz
constraints, with which the block is laid out. A model holds arcs and checks,
not periods, so the one set of function-mode models serves both grades, read
with the SDC view of the grade. The 850 MHz SDC is written in a session of its
own from ``constraints/func.sdc``.

The IR-drop maps ``doc/ir_map_vdd.png`` and ``doc/ir_map_vss.png`` are made by
``make ir-map`` from the voltage files of a whole sign-off. Release 2.4's
maps are those of the 850 MHz virus in run r68, with the worst VDD drop of
1.68% (11.8 mV) at the macro clock buffer ``clkbuf_macro_6`` (142.7,
224.9 um) and the worst VSS rise of 1.40% (9.8 mV) at (142.6, 225.2 um),
both at the north edge over the walk cache, at 32.60 mW of virus power. At
1 GHz the same database reads 1.98% and 1.65% at 38.34 mW (run r68). The macros' part of that power is the specification's per-macro
figure scaled by 1,000/850, so these figures are estimates.

Each timing model is written in a session of its own, with one corner loaded,
from the mode's constraints without their driving cells. Each written SDC is
self-contained and has no driving cells either, so the cluster's own drivers
apply. The models follow three conventions that the cluster's constraints
must make up for:

* The clock port's driver is not in the arcs. The cluster's own clock buffer
  drives ``clk``.
* The model holds no clock uncertainty. The cluster applies its own.
* The setup and hold checks of the model include the block's 5% derates, but
  its clock-to-output arcs are not derated. The cluster must apply its 5%
  derate to the block's delays, or the early clock-to-output reads late by
  the derate's share of the arc and hold at the cluster looks better than it
  is.

In every written SDC the port delays refer to the clock pin of a functional
register near the mean clock arrival, never to a spare flop, because a later
metal-only fix may rewire a spare. Releases 1.3 and 1.4 referred the core
port delays to the spare ``spare_band2_0_1_SDFHx1_0``. The view step refuses a written SDC that names a spare
(``scripts/check_reference_pins.py``), and ``make test-reference-pins`` shows
the refusal on a copy whose reference is swapped for a spare flop. In the
views of run r67 the pins are these:

================================= =========================================================== ================================================
SDC view                          ``clk`` ports                                               Register port and ``irq_fault``
================================= =========================================================== ================================================
``spindletree_mmu_func.sdc``      ``u_port2.result_request[72]$_DFFE_PP_/CLK``                  ``u_registers.axi_rdata[25]$_DFFE_PP_/CLK``
``spindletree_mmu_func_1ghz.sdc`` ``u_port2.result_request[72]$_DFFE_PP_/CLK``                  ``u_registers.axi_rdata[25]$_DFFE_PP_/CLK``
``spindletree_mmu_shift.sdc``     ``u_miss_path.u_memory_port.slot[1][15]$_DFFE_PP_/CLK``       the same pin
================================= =========================================================== ================================================

``make read-views`` read run r67's views as the cluster will. The abstract is
174.852 x 226.530 um, the size of the routed block, with its 1,204 signal pins
at the layer and place of the routed DEF on the sides given above, and its
power pins are the M9 straps, 17 of VDD and 18 of VSS, 2 um wide at a 10 um
pitch. Timed with each of the three constraints files at SS, TT and FF, the
models agree with the flat block within 1.1 ps at the worst pin of every
interface, less the three conventions above, and no pin differs by more than
3 ps. The shift-mode models carry ``scan_en``'s setup and hold arcs.

Against release 2.2 (``make compare-views`` with release 2.2's base views,
built again from its commit ``10c36b5`` in a folder of its own):

* The LEF is equal pin for pin: 174.852 x 226.530 um, 1,206 pins (1,204
  signal pins and the two supplies) with the same directions, uses, layers
  and sides, and the same obstructions.
* The SDC views have release 2.2's commands but for the reference pins, and
  the shift view replaces the case analysis on ``scan_en`` with its input
  delays of 3,000 ps late and 0 ps early.
* Every model has release 2.2's 1,204 pins and 2,398 function-mode arcs. The
  shift models gain ``scan_en``'s setup and hold arcs. The comparison stops on
  these twelve differences, all of them intended. The figures move, as for
  any new layout, for example the early clock-to-output of the east
  translations by up to 146 ps at SS. A cluster built on release 2.2's views
  must be timed again with release 2.3's.

Against release 2.3.1's base views (``make compare-views`` with the views
of its commit ``166c02e``, built again in a folder of its own, whose final
DEF equals release 2.3.1's checksum), release 2.4's are the same but for
their figures and reference pins: the LEF is equal pin for pin (174.852 x
226.530 um, 1,206 pins, the same obstructions), every model has the same
1,204 pins and the same arcs (2,398 in function mode, 2,438 in shift mode),
and the SDC views have the same commands (2,957 in each function-mode view,
2,954 in the shift view) with the reference pins of the table above; the
comparison stops on those three reference-pin differences alone. The
figures move as for any new layout, both ways: at SS the largest rise is
70.0 ps on a west return's clock-to-output (``ret3_cause[1]``) and the
largest fall 262.6 ps on ``scan_out[11]``'s, at the models' table loads.
The models' cell area rises from 18,144.3 to 18,173.9 um\ :sup:`2`. A
cluster built on release 2.3.1's views must be timed again with release
2.4's.

The shift models time scan shift at 100 MHz at the cluster. Only
``scan_in``, ``scan_out``, ``scan_en`` and the held functional pins have arcs
there, with the 3,000 ps windows of ``constraints/shift.sdc``. The SRAM Liberty is typical
only, so the block's timing through the macros rests on typical SRAM figures
and is an estimate at the SS and FF corners.

Compact derivative
------------------

Release 2.1 adds a compact derivative of the block for a smaller slot: the
same RTL, pins, modes, clocks and port budgets at 850 MHz, in a die of
156.330 x 202.500 um (31,657 um\ :sup:`2`, aspect 1.295) against the base's
174.852 x 226.530 um. The specification's 48% utilization is the base's
outline; the derivative's slot sets 60%, so the derivative does not meet 48%
by construction, and the base remains the product that meets it. The
derivative has no 1 GHz grade. Its floorplan, from the final DEF of run r67,
is ``doc/compact_floorplan.png``.

Pins
~~~~

Every pin keeps the base's edge, layer and direction, and the pins of each
interface keep their order along the edge, on edges about 11% shorter. The
ports' bands are 21.6 um tall against 31.6 um in the base. The memory port's
439 pins run from mid-height to the walk cache, above port 3's band, so
``mem_*`` and ``xlt3_*`` no longer share a stretch of the east edge as they do
in the base. Each edge keeps at least 2.5 M4 tracks a pin over every stretch
of 5 um or more (2.59 at the densest, on the east edge), and the register port
stands over the channel of second-level pair 1 on the north edge.

Power and bumps
~~~~~~~~~~~~~~~

The bumps keep the package's 50 um grid from the die's lower-left corner, VDD
where i + j is even. At the derivative's outline the sites are x = 0, 50,
100 and 150 and y = 0 to 200; those at x = 150 and y = 200 stand partly off
the die and feed only the part of their pad inside it, so the block has 15
VDD and 18 VSS source points on its M9 straps. The grid's straps and pitches
are the base's, with no strap added.

The derivative's IR maps are ``doc/compact_ir_map_vdd.png`` and
``doc/compact_ir_map_vss.png`` (``make ir-map`` with ``IR_MAP_STEM=compact_ir_map``),
from the 850 MHz virus of run r68 at 32.56 mW. The worst VDD drop is 1.96%
(13.7 mV) at the macro clock buffer ``clkbuf_macro_5`` (105.5, 117.5 um),
under the joint of second-level way 3 and the walk cache, and the worst VSS
rise 1.67% (11.7 mV) at the macro clock buffer ``clkbuf_macro_11`` (63.0,
113.9 um), against 1.68% and 1.40% for the base at 850 MHz. The block
holds the same 3% at 1.25 times virus power per rail, so the package's share
stays as for the base.

Port timing
~~~~~~~~~~~

The port budgets, their reference at the mean clock arrival and the SDC
views follow the base's rules above. The table gives the worst port of each
interface in flat timing of run r67's final database (``make
compact-port-timing``, then ``scripts/port_summary.py``), setup at SS and
hold at FF, in ps, beside the base at 850 MHz (run r67):

========================================= ========== ========== ========== ========== ========== ==========
Interface                                 Setup,     Setup,     Hold,      Hold,      Hold,      Hold,
                                          base       derivative function,  function,  shift,     shift,
                                                                base       derivative base       derivative
========================================= ========== ========== ========== ========== ========== ==========
West ``reqP_*`` in                        +226.9     +147.9     +12.7      +16.8      +13.5      +16.1
West ``reqP_ready`` out                   +299.4     +249.4     +83.3      +107.3     +86.1      +106.6
West ``retP_*`` out                       +279.3     +178.4     +64.8      +68.4      +69.1      +67.8
East ``xltP_*`` out                       +283.6     +196.6     +55.3      +38.1      +59.0      +37.5
East ``xltP_ready`` in                    +274.6     +135.9     +15.8      +18.7      +16.6      +18.1
East ``mem_req_*`` out                    +364.9     +241.3     +51.7      +41.6      +43.7      +40.9
East ``mem_req_ready`` in                 +275.9     +154.7     +17.9      +19.3      +18.7      +18.7
East ``mem_rsp_*`` in                     +392.3     +359.6     +12.8      +17.1      +13.6      +16.5
East ``mem_rsp_ready`` out                +307.0     +244.9     +62.2      +73.6      +62.9      +73.0
North ``clk_axi_en`` in                   +352.2     +343.1     +42.8      +46.7      +43.6      +46.1
North register port in                    +854.5     +855.8     +9.5       +19.4      +7.0       +16.7
North register port out                   +938.0     +964.9     +53.4      +52.1      +41.7      +40.0
North ``irq_fault`` out                   +959.1     +935.3     +76.3      +87.5      +67.1      +75.4
South ``scan_in`` in                      +370.6     +364.2     +13.3      +17.7      +14.0      +17.0
South ``scan_out`` out                    +426.1     +372.7     +44.2      +42.0      +44.9      +41.4
South resets, maximum delay               +983.0     +1,073.6   not timed  not timed  not timed  not timed
========================================= ========== ========== ========== ========== ========== ==========

The thinnest setup is +135.9 ps at ``xlt2_ready`` and +147.9 ps at
``req0_valid``; the thinnest hold is +16.8 ps in function mode and +16.1 ps
in shift mode, both at ``req1_va[35]``. ``make compact-read-views`` finds the
models within 1.3 ps of the flat block at the worst pin of every interface,
less the base's three conventions, at every corner in both modes; no pin is
left more than 3 ps apart. Release 2.3's models read the hold of
``req3_valid`` 3.5 to 6.0 ps below the flat block; on this layout that pin
is within the rest.

Hand-off views
~~~~~~~~~~~~~~

The derivative's views are built in ``build/compact`` by ``make
compact-finish compact-views`` and carry its name:

=============================== ==============================================================
View                            File under ``build/compact/``
=============================== ==============================================================
GDS                             ``results/spindletree_mmu_compact.gds``
Netlist, SPEF                   ``views/spindletree_mmu_compact.v``, ``.spef``
LEF abstract                    ``views/spindletree_mmu_compact.lef``
Liberty, function mode          ``views/spindletree_mmu_compact_{SS,TT,FF}.lib``
Liberty, shift mode             ``views/spindletree_mmu_compact_shift_{SS,TT,FF}.lib``
SDC, function mode at 850 MHz   ``views/spindletree_mmu_compact_func.sdc``
SDC, shift mode                 ``views/spindletree_mmu_compact_shift.sdc``
=============================== ==============================================================

The cell in every view is ``spindletree_mmu``, as in the base. The models
and the abstract are written from the 850 MHz constraints, with which the
derivative is laid out, and follow the base's three conventions above.

Large-TLB derivative
--------------------

Release 2.2 adds a large-TLB derivative for a chip that wants twice the
second-level reach: the block with a second-level TLB of 2,048
translations on eight 256x128 macros, at 850 MHz, in a die of 200.502 x
260.010 um (52,133 um\ :sup:`2`, aspect 1.297) sized at the specification's
48%. Software sees no difference but capacity: the register map and VERSION
are the base's. The derivative has no 1 GHz grade. Its floorplan, from the
final DEF of run r67, is ``doc/large_tlb_floorplan.png``. From release 2.3
each port's cells are held in their own band during global placement, so
every port's logic lies between its pins.

The derivative departs from the specification's memory list, which fixes
twelve macros and a 1,024-entry second-level TLB on four 256x128 macros. The
derivative has sixteen macros and 2,048 entries. Its virus power of
42.38 mW counts the specification's 2.4 mW for each of the eight 256x128
macros, although a lookup or a fill enables only one bank, so the figure is
conservative. The chip's power budget may take 42.38 mW as an upper bound
for the slice at 850 MHz.

Pins
~~~~

Every pin keeps the base's edge, layer and direction, and the pins of each
interface keep their order along the edge, on edges about 15% longer. The
ports' bands are 29.5 um tall from the south in port order, against 31.6 um
in the base. The memory port's 439 pins run from the top of port 3's band to
the halo under the macro row (119.1 to 173.9 um on the east edge), above
``xlt3_*``, so, as in the compact derivative, ``mem_*`` and ``xlt3_*`` do
not share a stretch of the east edge. Each edge keeps at least 2.5 M4 tracks
a pin over every stretch of 5 um or more (2.59 at the densest, on the east
edge). ``make compare-lef`` shows the abstract equal to the base's pin by
pin in names, directions, layers, sides and order.

Power and bumps
~~~~~~~~~~~~~~~

The bumps keep the package's 50 um grid from the die's lower-left corner,
VDD where i + j is even. At the derivative's outline the sites are x = 0 to
200 and y = 0 to 250, 30 sites, 15 a rail, which give 24 VDD and 24 VSS
source points on the block's M9 straps. The grid's straps and pitches are
the base's, with no strap added.

The IR maps are ``doc/large_tlb_ir_map_vdd.png`` and
``doc/large_tlb_ir_map_vss.png`` (``make large-ir-map``), from the virus of
run r68 at 42.38 mW. The worst VDD drop is 2.21% (15.5 mV) at cell
``_089495_`` (108.5, 172.5 um), under the macro row near its centre, and the
worst VSS rise 1.91% (13.4 mV) at ``clkbuf_leaf_140_clk`` (181.1, 175.0 um)
beside the walk cache, against 1.68% and 1.40% for the base at 850 MHz. Both
lie within the 2.4% limit.

Port timing
~~~~~~~~~~~

The port budgets, their reference at the mean clock arrival and the SDC
views follow the base's rules above. The table gives the worst port of each
interface in flat timing of run r67's final database (``make
large-port-timing``, then ``scripts/port_summary.py``), setup at SS and hold
at FF, in ps, beside the base at 850 MHz (run r67):

========================================= ========== ========== ========== ========== ========== ==========
Interface                                 Setup,     Setup,     Hold,      Hold,      Hold,      Hold,
                                          base       derivative function,  function,  shift,     shift,
                                                                base       derivative base       derivative
========================================= ========== ========== ========== ========== ========== ==========
West ``reqP_*`` in                        +226.9     +149.4     +12.7      +12.9      +13.5      +12.8
West ``reqP_ready`` out                   +299.4     +142.2     +83.3      +91.8      +86.1      +91.3
West ``retP_*`` out                       +279.3     +184.1     +64.8      +56.8      +69.1      +56.4
East ``xltP_*`` out                       +283.6     +225.1     +55.3      +50.2      +59.0      +49.7
East ``xltP_ready`` in                    +274.6     +147.3     +15.8      +14.5      +16.6      +14.3
East ``mem_req_*`` out                    +364.9     +199.2     +51.7      +52.4      +43.7      +52.0
East ``mem_req_ready`` in                 +275.9     +145.4     +17.9      +18.6      +18.7      +18.4
East ``mem_rsp_*`` in                     +392.3     +327.9     +12.8      +20.1      +13.6      +20.0
East ``mem_rsp_ready`` out                +307.0     +198.1     +62.2      +79.8      +62.9      +79.3
North ``clk_axi_en`` in                   +352.2     +341.6     +42.8      +30.0      +43.6      +29.8
North register port in                    +854.5     +764.6     +9.5       +36.3      +7.0       +14.8
North register port out                   +938.0     +954.1     +53.4      +51.2      +41.7      +61.6
North ``irq_fault`` out                   +959.1     +915.5     +76.3      +109.4     +67.1      +119.7
South ``scan_in`` in                      +370.6     +358.5     +13.3      +13.9      +14.0      +13.7
South ``scan_out`` out                    +426.1     +269.5     +44.2      +47.2      +44.9      +46.7
South resets, maximum delay               +983.0     +982.3     not timed  not timed  not timed  not timed
========================================= ========== ========== ========== ========== ========== ==========

The thinnest setup is +142.2 ps at ``req0_ready`` and +145.4 ps at
``mem_req_ready``. The thinnest hold is +12.9 ps in function mode and
+12.8 ps in shift mode, both at ``req1_va[5]``. Every figure in the table is
positive.

``make large-read-views`` reads the derivative's models against the flat
block at every corner in both modes, and no interface has more than 3 ps
left unexplained at any pin (1.5 ps at most).

Hand-off views
~~~~~~~~~~~~~~

The derivative's views are built in ``build/large_tlb`` by ``make
large-finish large-views`` and carry its name:

=============================== ==============================================================
View                            File under ``build/large_tlb/``
=============================== ==============================================================
GDS                             ``results/spindletree_mmu_large_tlb.gds``
Netlist, SPEF                   ``views/spindletree_mmu_large_tlb.v``, ``.spef``
LEF abstract                    ``views/spindletree_mmu_large_tlb.lef``
Liberty, function mode          ``views/spindletree_mmu_large_tlb_{SS,TT,FF}.lib``
Liberty, shift mode             ``views/spindletree_mmu_large_tlb_shift_{SS,TT,FF}.lib``
SDC, function mode at 850 MHz   ``views/spindletree_mmu_large_tlb_func.sdc``
SDC, shift mode                 ``views/spindletree_mmu_large_tlb_shift.sdc``
=============================== ==============================================================

The cell in every view is ``spindletree_mmu``, as in the base, with the same
pins. The models and the abstract are written from the 850 MHz constraints
and follow the base's three conventions above. The SRAM Liberty is typical
only, so the timing through the eight second-level macros is an estimate at
the SS and FF corners.
