Spindletree-MMU plan
====================

Spindletree-MMU is the address translation slice of one graphics processing
cluster. The chip carries eight of them. Four client ports on the west edge
take virtual addresses from the cluster's L1 and texture units. Each port
translates through its own micro-TLB, and misses go to a shared second-level
TLB and eight hardware walkers. Physical addresses leave on the east edge
toward the L2 crossbar, and the walkers reach the L2 through one memory port
on the same edge. The slice is one flat hard block on ASAP7, signed off at
850 MHz at SS, 0.63 V and 100 C. From release 2.0 the same database is also
signed off at a 1 GHz grade (section "Release 2.0: the 1 GHz grade").

The pins and registers are specified in ``interface.rst``, and the cluster
integrator's side in ``integration.rst``.

Design
------

Units
~~~~~

====================== ====== ==================================================
Unit                   Copies Contents
====================== ====== ==================================================
``mmu_port``           4      Input register, micro-TLB
                              (``MICRO_TLB_ENTRIES`` entries in flops, tree
                              pseudo-LRU), compare, hit mux, permission and
                              dirty check, five-entry miss buffer, output queue
                              and arbiter for ``xlt`` and ``ret``, two-entry
                              output buffers at the pins
``mmu_miss_path``      1      Every unit behind the ports, listed below
``mmu_miss_arbiter``   1      Round-robin choice of one port miss per cycle
``mmu_l2_tlb``         1      Second-level TLB: lookup, fill and sweep pipeline
``mmu_miss_queue``     1      32 waiting requests, walk merge, per-port order,
                              replay
``mmu_walker``         8      One walk each, from the context entry or a cached
                              level down to the leaf, with A and D update
``mmu_walk_cache``     1      Page-walk cache for upper-level entries
``mmu_memory_port``    1      Round-robin over walkers, one request per cycle,
                              per-ID outstanding flags
``mmu_fault_buffer``   1      64 fault records in arrival order
``mmu_invalidate``     1      Command, epoch bit, sweeps and completion
``mmu_registers``      1      AXI4-Lite slave on ``axi_clk``, register file,
                              interrupt, performance counters
Wrappers                      ``mmu_sram_256x128``, ``mmu_sram_128x64``,
                              ``mmu_regfile_32x46``, ``mmu_regfile_64x64``,
                              ``mmu_clock_gate``, ``mmu_reset_sync``
====================== ====== ==================================================

The top ``spindletree_mmu`` holds the four ports, ``mmu_miss_path``,
``mmu_registers``, the register-port clock gate and the two reset
synchronizers. Shared types and codes are in ``rtl/mmu_pkg.sv``.

Every boundary output is driven by a flop next to its pin, and every data and
valid input is captured by a flop next to its pin. Two kinds of input are not
registered first:

* The ready inputs of output channels (``xltP_ready``, ``mem_req_ready``,
  ``axi_bready``, ``axi_rready``), each of which drives the advance of a
  two-entry output buffer beside its pins, because the handshake is decided at
  the same edge.
* ``clk_axi_en``, which goes straight to the clock gate's enable.

Pipeline
~~~~~~~~

Edges count from edge 0, at which the input register takes the request.

===== ========================================== ===============================
Edge  Micro-TLB hit                              Second-level hit
===== ========================================== ===============================
1     One-hot hit vector registered              Hit vector registered
2     Selected PPN, permission and dirty check   Miss known after the check
3     Output queue                               Miss buffer
4     Output register at the east pins           Arbitration winner in the SRAM
                                                 address register
5                                                SRAM read
6                                                4-way compare result
7                                                Permission check and PA into
                                                 the port's response buffer
8                                                Output queue
9                                                Output register at the east
                                                 pins
===== ========================================== ===============================

The micro-TLB path takes 4 edges against the specification's limit of 5, and
the second-level path 9 against 9. The first sketch of the second-level path
had 7 edges. A hit that fails its permission check is a miss too, so the miss
is known only after edge 2, and the five-entry miss buffer that keeps one
request a cycle flowing behind the registered ``reqP_ready`` adds an edge. The
micro-TLB compare stays in one cycle although the address fans out to every
entry. It keeps 355 ps of slack after placement, so the spare edge of the hit
path is unused.

A second-level hit sends a fill to the requesting port's micro-TLB along with
the response. A second-level miss goes into the miss queue, which merges it
with a walk of the same page or starts a walker.

Memories
~~~~~~~~

========================== ===== ============== ================================
Macro                      Count Size (um)      Use
========================== ===== ============== ================================
fakeram_256x128 (1RW)      4     16.72 x 84.0   Second-level TLB, one way each
fakeram7_128x64 (1RW)      4     16.72 x 21.6   Page-walk cache, 2 tag and 2
                                                data macros
fakeregfile_32x46 (1R1W)   2     6.08 x 16.8    Miss-queue payload
fakeregfile_64x64 (1R1W)   2     8.36 x 28.0    Fault records
========================== ===== ============== ================================

The macros total 7,735 um\ :sup:`2`.

* The second-level TLB has 1,024 entries in 4 ways of 256 sets, indexed by
  VA[19:12]. A 128-bit word holds valid, page size, ASID (16), the tag
  VA[47:20] (28), PPN (32), W, U and D, which is 81 bits. A 2 MB page is kept
  as the 4 KB piece that was accessed, so one probe of one set serves both
  page sizes. The micro-TLBs hold 2 MB entries whole.
* The page-walk cache has 2 ways of 128 sets, with tags in two 128x64 macros
  and data in the other two. It holds present upper-level entries (levels 4, 3
  and 2 when not a leaf) with the W and U accumulated down to them.
* A miss-queue entry holds VA (48), ASID (16), tag (12), port (2), access type
  (2) and epoch (1), 81 of the 92 bits of the two register files. Entry state
  is in flops.
* A fault record is the 128-bit ``fault_record_t`` over the two 64x64
  register files.

Valid bits live in the SRAM words, so invalidation is a sweep of every set.
fakeram7_128x64 and the register files ship no usable model, so the wrappers
hold the project's own. All SRAM Liberty is typical only, so any figure that
depends on SRAM timing or power is an estimate.

Walks
~~~~~

The table format and the walk rules are given in ``interface.rst``. A walker
steps through the context entry, levels 4 to 1 (or from the deepest page-walk
cache hit), an optional compare-and-swap of the leaf, and the answer to its
waiting requests. Each step is one memory request with the walker's number as
ID, and the memory port arbitrates round-robin among the walkers.

The miss queue compares each new miss with the pages of walks in progress and
with a walk allocated in the same cycle, in the same epoch. Joined requests
are linked to the walk, and their access types decide what the
compare-and-swap sets. A walk that started from the page-walk cache and would
fault restarts from the context entry, overwriting the cached entries on its
way. A joined request that fails its own check keeps its entry and age, and
the queue starts a new walk for it.

Ordering and invalidation
~~~~~~~~~~~~~~~~~~~~~~~~~

The ordering logic is the main control of the slice.

* **Epoch.** One epoch bit flips at T, the edge at which an invalidation
  takes effect. Second-level lookups, walks, miss-queue entries and the
  answers waiting for a port carry the epoch of their lookup. Ports ignore a fill whose epoch is not the current one. The
  micro-TLB clear at T wins over a fill at the same edge.
* **Sweeps.** At T the second-level TLB sweeps its 256 sets and the page-walk
  cache its 128 sets. Lookups and new walks wait in the miss queue until both
  have ended, and when the queue cannot take more, misses wait in the port.
  An invalidate-all writes each set once. A command by ASID or by page reads,
  compares and writes each set. Their lengths are given under Invalidation in
  the interface specification.
* **Completion.** ``mmu_invalidate`` raises ``invalidate_done``, which
  releases the write response, when the sweeps have ended, no walker holds an
  old-epoch walk, no old-epoch lookup is in the second-level pipeline, no
  old-epoch answer waits in the miss queue or in a response buffer, and no
  port holds an old-epoch item in its pipeline, output queue or output
  buffers. A second command is taken only after that, so one epoch bit is
  enough.
* **Old walks.** After T an old-epoch walker issues no memory request. It
  waits for the response that is outstanding, drops it and answers its
  waiting requests with retry.
* **Fault order.** A faulted miss-queue entry is written to the fault buffer
  only when no older entry of its port is unresolved.
* **Micro-TLB fill.** A fill clears the valid bits of all entries of the same
  ASID that overlap it, and goes into the first free entry, else the tree
  pseudo-LRU victim. A registered hit vector is read at the edge at which a
  fill writes, so it still selects the old contents. The entry being written
  is masked out of the compare in that cycle, and a request that would hit
  only there becomes a miss. A fill is dropped when an entry of its page size
  already maps its address with the same W, U and D, so a page streamed on a
  port keeps hitting; the dropped fill still touches its victim in the tree.
* **Second-level fill.** A fill replaces a way that already holds the same
  page, so no set holds a page twice.

These rules, the walk merge and replay are model-checked with Murphi
(``make model``, run by rumur) before the miss queue, walker and invalidation
RTL is written. The message model covers the walk merge, compare-and-swap,
fault order and invalidation. The cycle model covers the micro-TLB hit and
fill and the second-level lookup, fill and sweep pipeline, with all its tables
and only the stalls and bypasses stated here. Both run at two ports, two
walkers, two pages, a read and a write, and one invalidation, and check
ownership, data, order and deadlock. Each counterexample becomes a bench test.

Clocks, resets and modes
------------------------

============ ======== ==========================================================
Clock        Period   Definition
============ ======== ==========================================================
``clk``      1.176 ns Core clock at the ``clk`` pin, function mode
``axi_clk``  2.352 ns Generated on the output of the register-port clock gate,
                      edges 1, 2 and 5 of ``clk``, function mode only
``clk``      10 ns    Scan shift, same pin, shift mode
============ ======== ==========================================================

Setup uncertainty is 35 ps and hold uncertainty 8 ps, with hold also checked
at FF. Paths between ``clk`` and ``axi_clk`` are single-cycle core paths and
need no exception. There are no asynchronous domains, and the only
asynchronous inputs are the two reset pins, each behind its synchronizer.

Because ``axi_clk`` rises only on alternate core edges, register-port inputs
must be captured by ``axi_clk`` flops and register-port outputs driven by
them. A core flop in either place would leave 1,176 - 1,060 - 35 =
81 ps for the path.

Resets are described in ``interface.rst``. Each goes through a
``mmu_reset_sync`` of two flops in its own domain, for assertion and release.
All other flops reset synchronously and only control state is reset. The
eight ID flags of ``mmu_memory_port`` reset only when both internal resets
are asserted.

======== =========== ============= =============================================
Mode     ``scan_en`` ``test_mode`` Use
======== =========== ============= =============================================
func     0           0             Function at 850 MHz
shift    1           1             Scan shift at 100 MHz, every clock gate open,
                                   reset synchronizers bypassed
======== =========== ============= =============================================

No other mode is signed off.

Floorplan
---------

Outline
~~~~~~~

Utilization is counted as the sign-off and the floorplan count it: standard
cells (logic, buffers, clock tree and taps, no fill) plus macros, over the core
area. The core is sized from the expected placed area, which is the synthesis
area grown by scan, clock tree and repair.

The first estimate was 7,300 um\ :sup:`2` of placed cells (12,000 scan flops
and 38,000 other cells), which gave a core of 155.2 x 201.8 um. The RTL came
out larger (59,500 cells and 15,000 flops at synthesis, run s01), and release
1.0 sized its core from 11,500 um\ :sup:`2` of placed cells: a core of
175.554 x 228.150 um and a die of 177.714 x 230.310 um (40,929 um\ :sup:`2`).

Release 1.1 recovered the cells that served no function (hold padding, buffers
kept from placement, clock gates of four bits) and sizes the core from the
10,632 um\ :sup:`2` of standard cells and taps that run r18 routed:

* Core area = (10,632 + 7,735) / 0.48 = 38,265 um\ :sup:`2`, which at 1.3 to
  1 is 171.6 um wide.
* The macro row along the north edge (four second-level SRAMs, the register
  column and the two walk-cache stacks, 108.686 um together) needs four
  channels of 16 um beside it, so the core can be no narrower than
  172.692 um. The floorplan takes the larger width and keeps the height at
  1.3 times it: a core of 172.692 x 224.370 um (38,747 um\ :sup:`2`).
* With the ring of rows outside the core, the die is 174.852 x 226.530 um,
  39,609 um\ :sup:`2` at a height of 1.296 times the width.

The routed design reads 47.4% utilization on this outline, a little under
48% because the macro row, not the cell area, set the width. The limits allow
a die of 36,000 to 40,930 um\ :sup:`2`, 1.28 to 1.32 times as tall as wide.

Regions
~~~~~~~

From south to north:

================= =========== ==================================================
Region            Height (um) Contents
================= =========== ==================================================
Port bands        4 x 31.6    One horizontal band per port, port 0 southmost
Row band          14.0        Miss-queue control, arbiter, second-level
                              pipeline logic
Macro region      84.0        Macros, flush with the north edge of the core
================= =========== ==================================================

Each port band holds that port's request pins at its west end, the micro-TLB
in the west half and the output stage at the east end beside the port's
``xlt`` pins.

The macro region is arranged in columns, west to east, with every macro
flush with the north edge of the core:

===================== ==============================================
Column                Contents
===================== ==============================================
Second-level pair 0   Ways 0 and 1 (MY and R0) with a 16 um channel
                      between them for their compare
Register column       24.5 um wide: fault-buffer register files at
                      the north, the miss-queue register files
                      stacked below them, every pin edge facing rows
Second-level pair 1   Ways 2 and 3 with their channel
Walk-cache stacks     Two stacks of two 128x64 macros, the east stack
                      flush with the east edge of the core
===================== ==============================================

Channels are at least 16 um wide so that, after 1 um halos, 14 um of rows
remain and every row gets its taps. On the outline of release 1.1 they are
exactly 16.0 um. Stacked macros stand 1 um apart, because their M4
pins and obstructions reach their top and bottom edges (run r01). The walkers
and the memory port sit in the rows under the walk-cache stacks, beside the
east memory-port pins, so there is no separate east strip.

Rows shorter than 14 um beside a macro get no taps from the stock tap
command. The row band under the macros is therefore at least 14 um tall, and
the floorplan script places the taps of the channel, column and east strip
rows itself.

Macro orientation is R0 or MY only, so the M4 pins keep their direction. Every
macro has its pins on its west edge, so in each pair the west macro is placed
MY and the east macro R0, and both pin edges face the channel between them.
Channels carry room for the hold buffers of the SRAM inputs.

Pins
~~~~

======= ========================================================== ============
Edge    Pins                                                       Count
======= ========================================================== ============
West    ``reqP_*`` and ``retP_*`` inside band p                    4 x 96
East    ``xltP_*`` inside band p                                   4 x 59
East    ``mem_*`` in the north half, beside the walkers            439
North   ``axi_*``, ``irq_fault`` and ``clk_axi_en`` above the      108
        register column and the channels next to it
South   ``clk`` at the centre, ``rst_n``, ``rst_axi_n``,           37
        ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
======= ========================================================== ============

East and west pins are on M4 (horizontal, 48 nm pitch) and M6, north and south
pins on M5 and M7. On every other M4 track, the 96 pins of a band need 9.2 um
of its 25.4 um, and the 439 memory-port pins need 42 um of the 100 um north
half. The 108 north pins need 10.4 um on every other M5 track.

Spare cells
~~~~~~~~~~~

From release 1.3 the base carries spare cells, so that a fix after the base
layers are committed can change only metal and via layers, with every cell,
fill included, in its place. They are the one group of cells that serves no
function of this revision. A fix takes its gates, flops, buffers and
constants from them.

A cluster of 14 RVT cells stands in two adjacent rows. The lower row holds
the low tie, the flop, two inverters and the high tie (2.0 um), the upper row
the gates and buffers (2.43 um):

=============== ===== ===============================================
Cell            Count Use in a fix
=============== ===== ===============================================
NAND2xp5        2     any two-input function, with the inverters
NOR2xp33        2     as above
INVx1           2     inversion, polarity of a flop's QN
AOI22xp5        1     a two-way select or a set-clear term
OAI21xp5        1     an enable or a gated term
XNOR2xp5        1     a compare bit or a parity
BUFx2           1     a repeater or a split load
HB1xp67         1     a hold delay
SDFHx1          1     a new register, on an ungated ``clk`` leaf
TIELOx1         1     the cluster's low tie, on every spare input
TIEHIx1         1     a constant one
=============== ===== ===============================================

The clusters are laid out region by region. Each region gets its own grid of
at most 20 um pitch, its points half a pitch inside its edges, so that a site
lies at most half a pitch in x plus half a pitch in y, under 20 um
(Manhattan), from a grid point. The spare stage (``flow/spare_cells.tcl``)
finds the regions by query: the macro row's lower edge is the lowest bottom of
the macros on the north edge of the core, the port bands and the row band lie
below it as the floorplan lays them out, the channels are the gaps between
macro columns (macros whose x extents overlap), and a column that ends more
than two rows above the row's edge has rows under it. On the outline of
release 1.1 (run r22):

================= ================ ============ ================ ==========
Region            Size (um)        Grid         Pitch (um)       Clusters
================= ================ ============ ================ ==========
Port bands 0 to 3 172.7 x 31.6     9 x 2 each   19.19 x 15.79    72
Row band          172.7 x 14.0     9 x 1        19.19 x 14.00    9
Channels 0 to 3   16.0 x 84.0      1 x 5 each   16.00 x 16.81    20
Rows under the    16.7 x 39.8      1 x 2 each   16.72 x 19.90    4
walk-cache stacks
Total                                                            105
================= ================ ============ ================ ==========

The register column reaches 8.6 um below the macro row's edge, into the row
band, so no rows lie under it. The rows beside its narrower miss-queue files
are reached from the grid of channel 1. The plan's first estimate was about 85
clusters. Each port band is 31.6 um tall and needs two grid rows of its own,
which makes 72 clusters in the bands against 63 for one grid over all four,
and the 84 um channels need five grid points each. The floorplan check
measures the reach over every site of every row: the farthest site lies
16.7 um from a cluster.

The 105 clusters hold 1,470 cells and 125.5 um\ :sup:`2`, 1.2% of the
standard-cell area and 0.3 points of utilization. No cluster stands under a
macro or within its 1 um halo, or on a tap.

Connection and protection:

* Every spare input is on its cluster's low tie (``spare_<cluster>_tie_low``).
  The high tie drives ``spare_<cluster>_tie_high``, which has no load. Every
  other output is open.
* The flop's D, SI and SE are tied low and its clock pin is put on ``clk``
  before the tree is built, so the tree builder hangs it on an ungated leaf
  near it and a later fix does not touch the tree. The spare flops are in no
  scan chain.
* Spares are created at their grid places after global placement and fixed
  before detailed placement. Their supply pins are joined first, and then
  every spare but the flop, and both tie nets, are marked don't-touch, so
  that repair, buffer removal, resizing and fill leave them alone. The flops
  are fixed but not marked, because the tree builder moves their clock pins
  to a leaf. No repair step changes a flop whose inputs are constant and
  whose output is open.
* Names are ``spare_<cluster>_<cell>_<index>``, where the cluster is the
  region and its grid place and the index counts the cells of one type in the
  cluster (``spare_rowband_3_0_NAND2xp5_1``).

A metal-only fix takes the spare of the needed type in the nearest cluster.
It clears the spare's don't-touch mark, and the mark of the cluster's low-tie
net, then moves each input that the new function uses off the low tie onto
its signal and joins the output to its loads. Unused inputs stay on the tie,
and the tie nets get their mark back. A spare flop leaves the tie at D (and
at SE and SI when it joins a chain) and keeps its clock leaf. A constant one
comes from the cluster's high tie. The fix keeps every cell and fill in its
place, so its sign-off configuration freezes ``base_layers``, and it starts
from the released base, whose final DEF the rebuild must match (section on
rebuilding the base).

Power grid and IR drop
----------------------

The grid has M1 and M2 rails under the rows, vertical M5 and M7 straps at full
pitch over the whole core, horizontal M4 and M6 straps kept sparse over the
port bands, and a mesh on M8 and M9. The east-west buses of the ports run on M4
and M6, which is why only those two layers are thinned there. The vertical
straps stay at full pitch over the ports, where the power virus peaks.

Bumps sit on the package's 50 um grid at (50 i, 50 j) from the die's
lower-left corner, VDD where i + j is even and VSS where it is odd. At the
planned outline that gives 4 x 5 = 20 sites, 10 per rail, with neighbours of
the same rail 71 um apart. Each bump feeds the M9 straps under its 16 um pad,
and those strap points are the sources in the sign-off IR check. A site on the
die edge feeds only the straps under the part of its pad inside the die.

The plan estimated the virus power at about 45 mW of logic plus 16 mW of SRAM
(4 x 2.4 + 4 x 0.9 + 4 x 0.7 mW), 61 mW in all. The sign-off's virus run on
the routed block of release 1.1 (run r20) measured 32.1 mW: 16.1 mW in the
macros, which is the specification's per-macro figure and an estimate, and
16.0 mW in the standard cells, of which 5.3 mW in the clock network. That is
46 mA at 0.7 V and 0.83 W/mm\ :sup:`2` over the core. Release 1.0 (run r10)
measured 34.0 mW, 6.6 mW of it in the clock network.

The specification's limit is 3% at 1.25 times virus power. Static drop is
linear in current, so the check runs at virus power with a limit of 2.4%
(16.8 mV at 0.7 V). It is split as follows:

============================================= ======= ======== ============ ============
Part                                          Share   mV       r20 VDD      r20 VSS
============================================= ======= ======== ============ ============
Mesh and straps, from the bumps to the via    1.4%    9.8      1.37%        0.39%
stack nearest the cell
Rails and short straps beyond that stack      0.8%    5.6      0.33%        1.03%
Margin                                        0.2%    1.4      0.70%        0.98%
Total at the worst cell pin                   2.4%    16.8     1.70%        1.42%
============================================= ======= ======== ============ ============

The measured split is read from the sign-off's voltage maps of run r20 by
``make ir-split``. Each tile of one strap pitch (10.8 um) holds a via stack,
so the least dropped pin of a tile stands for the grid above it, and the rest
of a pin's drop is counted to the rails. Both worst pins lie at the north edge
near x = 142.7 um, in the channel between the two walk-cache stacks. At the
worst VDD pin the grid takes 9.6 mV of the 11.9 mV. Over the whole die the
grid's part reaches 1.50% on VDD, above its 1.4% share, and the rails' part
reaches 1.03% on VSS, above its 0.8% share, so neither part keeps its own
margin everywhere although both totals do.
The macros' share of the current rests on the specification's per-macro
power, so these drops are estimates.

The mesh gets the larger share because the current from each rail's bumps must
spread up to 50 um, to the sites of the other rail. The lower layers carry only
the local current over one strap pitch. The mesh width and pitch are set from
an IR run on the first placed grid. The lower-layer drop is read as the
difference between the worst cell pin and the M8 node above it, and the mesh is
widened until its own part stays within 1.4%. The block's share of the chip's
drop is given in ``integration.rst``.

Clock structure
---------------

The ``clk`` pin sits at the centre of the south edge. The tree builder's
root sits at the centre of the die and is reached by a wire from the pin. The
placed trunk of the first plan was not built, because the builder's own tree
met the skew target at sign-off. The tree is built from BUFx8, BUFx12 and
BUFx16f. A BUFx4 branch of 88.5 ps on routed wires once put a register 84 ps
after the earliest sink (run r16), so BUFx4 is not used. The SRAM clock pins
are taken off the clock before the tree is built, and each macro then gets its
own leaf buffer, fed from the tree level above the nearest register leaf.
Hanging them directly on a register leaf gave 290 ps of slew. The
register-port clock gate sits north beside the register port and the
``clk_axi_en`` pin, and its branch is balanced against the core tree, since
paths between the two clocks are single-cycle.

Skew is at most 80 ps over all register and macro clock pins of both
clocks, measured by the project's own script. Port registers sit within the
sign-off's window around the mean clock arrival, because the port budgets
count from it.

Test
----

Every flop except the four reset-synchronizer flops is replaced by a scan flop
after the floorplan and stitched by location after global placement into 16
balanced chains. The first estimate of 12,000 flops gave about 750 flops a
chain. As built, 15,023 scan flops give chains of 938 and 939 flops, so a load
at 100 MHz takes 9.39 us. The spare flops are in no chain. No chain ends on
the first stage of a synchronizer. Every clock gate is a ``mmu_clock_gate``
around the kit's gate, with its test enable on ``scan_en``.

Stitched by position before the tree exists, neighbours in a chain often sit
on leaves whose latencies differ by more than the short scan wire covers, and
hold repair pads them. Release 1.1 left 332 hold buffers on scan inputs. From
release 1.3 the clock tree stage orders each chain again after the tree is
built and before hold repair (``flow/scan_order.tcl``). A chain keeps its
flops, its ports and its region. Its flops are taken leaf by leaf, nearest
first, and the next leaf is the one with the least cost, which is the step's
length plus 4 um for each picosecond by which its clock comes later than the
current leaf's. A step to an earlier leaf costs its length alone, because the
launch then comes later than the capture. The stage checks that every input
pin except the chain flops' scan inputs, and every output port except
``scan_out``, keeps the cell pin or port that drives it through any buffers.

In run r23 the steps to a leaf clocked more than 2 ps later fell from 2,231 to
162 over the 16 chains, and the scan wire between flops stayed at about
31.5 mm. The hold buffers on scan inputs fell from 295, as the same base
stitched by position gets them (run r22n), to 42, at 41 scan inputs. Sixteen
of these are the first flops behind the ``scan_in`` ports, whose hold budget
counts from the mean clock arrival, and 25 follow a flop, 21 of them on a step
to a later leaf (``make scan-hold``).

The project's own scripts run a scan shift simulation through each chain, a
four-state simulation in which no control output is unknown after reset, the
skew and utilization checks, the SLVT share (at most 32% of cells), the
latency check, and the floorplan checks in CI (utilization, keep-outs, pin
sides, macro orientation, chains, routing layers).

Budgets
-------

Cells
~~~~~

The first plan expected about 27,000 cells at synthesis and 35,000 to 50,000
placed, of which 12,000 flops, and counted about 200 cells for each micro-TLB
entry of a port. The block as built is larger, and the measured counts replace
those figures as its size. The design was neither padded nor cut to meet the
estimate. The locked cell limit is a ceiling at 1.5 times the 100,000 planned
by the limits.

The counts below come from ``make cell-breakdown`` on the netlists of run r24,
the release run of release 1.3 (``synth_cells`` less the twelve macros, and
``placed_cells``). Flops, clock gates and macros carry their unit in their
names. Every other cell is counted with the nearest register or macro that it
feeds, so the compare and hit-mux logic of a micro-TLB that feeds the port's
hit-vector register counts with the port. The spare cells carry the prefix
``spare_`` and are counted apart. The final counts of release 1.1 (run r20)
and release 1.0 (run r10) are given beside them.

=============================== ========= ========= ============ ============
Kind                            Synthesis Final     Final, r20   Final, r10
=============================== ========= ========= ============ ============
Flops (scan flops in the final) 15,027    15,027    15,026       15,026
Clock gates                     1,561     1,561     1,583        2,086
Inverters on a scan flop's QN   11,338    11,095    11,102       10,854
Other logic                     31,109    31,492    31,460       31,522
Ties                            2         380       380          380
Hold buffers                              881       1,417        5,910
Repair buffers                            1,309     1,466        3,932
Port buffers                              1,198     1,198        1,198
Clock tree buffers                        274       214          350
Spare cells                               1,470
Total                           59,037    64,687    63,846       71,258
=============================== ========= ========= ============ ============

=============================== ============ ============
Unit                            Synthesis    Final
=============================== ============ ============
Micro-TLB entries (4 ports)     9,555        8,526
Rest of the four ports          20,221       22,897
Miss path                       27,755       30,142
Registers, resets, clock gate   1,506        1,652
Spare cells                                  1,470
=============================== ============ ============

* The kit's scan flop has only a QN output, so most flops need an inverter.
  These 11,095 inverters are 17% of the final count. Synthesis keeps each
  register's value, not its complement, because the sign-off's
  register-by-register proof against the RTL cannot follow a register that
  stores the complement. Letting synthesis choose saved about 3,100 of the
  inverters and 4,000 cells at synthesis, and that proof then failed on
  13,195 registers (run q01). The inverters are the price of the proof.
* The micro-TLBs hold 4,672 flops, 1,168 in each port with the pseudo-LRU
  state. Sizing run s01 measured 1,264 cells for one more entry over the four
  ports, against 200 a port in the first estimate, because a fill compares
  against every entry to clear the overlapping ones.
* The spare cells are 105 clusters of 14 (section "Spare cells"): 105 flops,
  1,155 gates and buffers and 210 ties. They serve no function of this
  revision and are there so that a fix after the base layers are committed
  changes metal only.
* Hold buffers are 1.4% of the final count. Of the 881, 468 delay
  functional flop inputs (mostly behind input pins, whose hold budget starts
  at the mean clock arrival), 210 the inputs of SRAMs and register files,
  whose pins need about 50 ps of hold, 42 scan inputs and 161 other pins.
  Release 1.1 had 1,417, 332 of them on scan inputs; the scan order by clock
  leaf (section "Test") removed most of those. Most are the kit's delay cells.
  The flow's margins and the causes of the 5,910 of release 1.0 are in
  ``runs/r11_hold_buffers.rst``.
* Of the 1,309 repair buffers, 458 build the ``scan_en`` tree to the 15,023
  scan flops and 1,561 clock gates, and the rest mend slew on wide fan-outs
  (``runs/r15_repair_buffers.rst``). The count of the ``scan_en`` tree comes
  from tracing the final netlist's buffers from the port.
* Clock gates serve at least eight bits (run c01). Against four bits that
  saves 503 gates and about 1.2 mW of virus power.

Signals are routed on M1 to M7. M8 and M9 carry power only.

Timing
~~~~~~

A core stage has 1,176 ps. Less 35 ps of uncertainty and 5% of derate, this
leaves (1,176 - 35) / 1.05 = 1,087 ps of nominal delay at SS, including
clock-to-output and setup. The first sketch assumed a die 155 um wide and 60
to 90 ps of wire for a stage that crosses it. The core of release 1.1 is
172.7 um wide and 224.4 um tall, so the same estimate grows to about 70 to
100 ps across its width.

The I/O budgets are the specification's. The inside part of each path is what
the stage leaves after the outside delay, uncertainty and derate.

====================================== =========== ======== ====================
Interface                              Clock       Outside  Inside (nominal)
====================================== =========== ======== ====================
West requests in                       ``clk``     560 ps   553 ps to the input
                                                            flop
West ``reqP_ready`` and returns out    ``clk``     470 ps   639 ps from the
                                                            output flop
East translations out                  ``clk``     470 ps   639 ps
East ``xltP_ready`` in                 ``clk``     520 ps   591 ps to the output
                                                            buffer
East memory port in                    ``clk``     520 ps   591 ps
East memory port out                   ``clk``     450 ps   658 ps
North ``clk_axi_en`` in                ``clk``     560 ps   553 ps to the gate
                                                            enable
North register port and ``irq_fault``  ``axi_clk`` 1,060 ps 1,197 ps, in and out
====================================== =========== ======== ====================

For example, a west input leaves (1,176 - 35 - 560) / 1.05 = 553 ps, and the
register port (2,352 - 35 - 1,060) / 1.05 = 1,197 ps. Each budgeted path
runs between a pin and a flop or buffer placed next to it, so these margins
are wide. The tightest are the ready inputs, which pass through the output
buffer's select.

Bench figures
-------------

======================== ================== ============== =======
Figure                   Run                Specification  Planned
======================== ================== ============== =======
``translations_per_ns``  ``+test=workload`` at least 3.4   3.401
``micro_tlb_hit_cycles`` ``+test=latency``  at most 5      4
``l2_hit_cycles``        ``+test=latency``  at most 9      9
======================== ================== ============== =======

The measurements are defined in ``interface.rst``. The power virus is
``+test=virus``, under 20,000 cycles. Each port presents a request every
cycle on alternating address bits, and every micro-TLB compare matches. One
request each cycle, rotating over the ports, is a user access to a
supervisor-only page held in both TLBs, so it reads the second-level TLB and
starts or joins a walk. Eight or more such pages keep all walkers busy. At
the end the run reads the performance counters and prints the shares of
cycles with a second-level lookup and with all walkers busy.

Sizing of MICRO_TLB_ENTRIES
---------------------------

``MICRO_TLB_ENTRIES`` was planned at 16 and may lie between 12 and 18. It sets
most of the logic area. The first synthesis decided it: the block was
synthesized at 12, 16 and 18 with the same settings, the cost of one entry was
taken from the differences, the count was grown to a placed count by the
factor that the first placement showed (1.087), and the size whose placed
count comes nearest the specification's estimate of about 50,000 cells was
chosen. The compare stage (edge 0 to edge 1) must also keep its slack after
placement, or it is split at its reduction. Run s01 in ``runs/`` has the
details.

======= ====== ====== ========================= ======================
Entries Cells  Flops  Area with macros (um2)    Compare slack, placed
======= ====== ====== ========================= ======================
12      55,381 14,240 15,928                    +355 ps
16      60,456 15,696 16,760                    +286 ps
18      62,963 16,424 17,177                    not placed
======= ====== ====== ========================= ======================

One entry over the four ports costs about 1,264 cells, 364 flops and 208 um2,
well above the 800 cells of the first estimate, because every fill also
compares against every entry to clear overlapping ones. Every size in the
range lies above 50,000 placed cells (60,200 at 12), so the size is 12. The
excess is not cut: it is the miss path's merge and age logic and the inverters
that the kit's QN-only scan flops need.


Rebuilding the base
-------------------

The base that release 1.3 hands over is the start of every later ECO, and a
metal-only fix draws its masks for the cells of that base. A rebuild must
therefore give the released base byte for byte. Every stage runs at a fixed
thread count (eight for synthesis and layout, four for the own checks), and
``tools/README.rst`` gives the versions of the tools. At release the SHA-256 of
the final DEF is committed in ``flow/base_def.sha256`` (``make
base-checksum``), and ``make check-base`` compares a rebuilt final DEF with
it. ``make signoff`` and every ECO target run that comparison first and stop on
a difference. ``make check-base-case`` shows that a DEF with one coordinate
changed is refused.

Changes after release
---------------------

A change after release is a functional ECO on the released base, made the way
a block ready for tapeout takes a late change: on a copy of its routed final
database, with the placement kept, and signed off by a configuration of its
own (``signoff/spindletree_mmu_$(ECO).toml``, with a ``[frozen]`` table and
the ECO's own goals). The RTL and bench change is a patch under ``eco/``.
Make builds the ECO in ``build/$(ECO)``:

======================= ======================================================
Step                    What it does
======================= ======================================================
``make eco-source``     copies ``rtl/`` and ``tb/`` and applies the patches
                        under ``eco/``; the patched copies are the ECO's design
``make eco-synth``      synthesizes the patched RTL with the base's script;
                        that netlist is the sign-off's equivalence golden
``make eco-plan``       compares the base and patched netlists register by
                        register and writes the change list as a Tcl dict
``make eco-layout``     applies the change list to a copy of the base's final
                        database, places, routes and repairs
``make eco-finish``     GDS of the ECO database
``make eco-views``      views of the ECO database, one session a corner
``make eco-checks``     the own checks and the floorplan check on the ECO
``eco-check-floorplan`` database
======================= ======================================================

The plan (``scripts/eco_diff.py``) finds the registers whose next state
changed. Both netlists are simulated on the same random patterns, the
registers of the units named in ``ECO_PROVED`` are proved by a solver, and a
difference that a wide decode hides from the patterns is shown by patterns
that the solver gives. A changed register keeps its old data cone where one
joining gate with a net proved equal to the missing term suffices. Otherwise
its cone is copied from the patched netlist up to the nets that the base
already has, and the old cone's gates that nothing reads any more are
removed.

The ECO stage (``flow/functional_eco.tcl``) finds every object by query. New
cells go to free sites beside their pins, with every start cell fixed. Fill
is taken out and laid again. A signal that repair buffered into a tree is
taken from the copy nearest the new cell. A new flop keeps its RTL name and
polarity, hangs on the nearest leaf of ``clk`` with no clock gate before it,
and joins the easternmost of the shortest chains at the point that adds the
least scan wire. Only nets whose pins changed are
routed again, and repair acts only where the new paths miss their margins.
The stage fails if a start cell moved or if any spare cell or tie net differs
from the base. This all-layer ECO adds new cells. A metal-only fix uses the
spares instead (section on spare cells).

Revision 1.2 was made this way on release 1.1's database and released as 1.2
(``runs/e01_eco_plan.rst``, ``runs/e02_eco_runs.rst``). Release 1.3 folds it
into ``rtl/`` and ``tb/``, and its configuration and patches retired with the
database that they changed.

Release 1.4: metal-only ECO
---------------------------

Revision 1.3 of the register interface (``CONTROL[1]`` RETRY_IRQ_ENABLE, the
retry term of ``irq_fault``, ``VERSION`` 0x0001_0003; see ``interface.rst``)
is made on the release 1.3 base with its spare cells, after the base layers
are taken as committed. No cell is added, removed, moved or resized: a hand
mapping (``eco/eco2_spares.tcl``, a Tcl dict) names each spare that the change
uses and the net of each of its pins, and the rewired pins of three base
cells. Make picks this mode whenever ``eco/$(ECO)_spares.tcl`` exists:

======================= ======================================================
Step                    What it does
======================= ======================================================
``make eco-plan``       the mapping's spares, their clusters and places, the
                        use against the clusters in reach and each net's reach
``make eco-layout``     joins the spares on a copy of the base's final
                        database, routes the changed nets with every other net
                        held, splices the routes in and lists the layers that
                        they changed (``flow/metal_eco_*.tcl``)
``make eco-masks``      the GDS layers in which the ECO differs from the base
``make check-eco``      the ECO's final DEF against ``flow/eco2_def.sha256``
======================= ======================================================

Synthesis maps a change onto the whole library (revision 1.2's cone came out
as AO332, AO32 and OR4 gates), so its netlist cannot be copied onto the
spares. Each changed next-state function is written instead in the spare
mix's types, on base nets whose functions were read from the final netlist
and checked exhaustively over their inputs (the register bits they decode).
The sign-off's ``equiv`` proves the result against the patched RTL's
netlist:

============================= ==========================================================
Register and its next state   Spares, in order from the inputs
============================= ==========================================================
RETRY_IRQ_ENABLE, a spare     NOR2 (select = CONTROL write with ``wstrb[0]``),
flop in ``channel1_0_0``      NAND2 (its complement), AOI22 (the select between
                              ``write_data[1]`` and the register), NOR2 (with the
                              core reset's leaf net ``net16239``), SDFHx1, and
                              INVx1 on its QN for the true value
``irq_q``                     NAND2 (RETRY_IRQ_ENABLE and FAULT_RETRIED), NOR2 (with
                              the register-port reset), NOR2 and INVx1 (OR with the
                              old next state, whose gate stays in place)
``read_data[1]``              AOI22 (offset bits 3 to 0 equal 0, or equal 1 with
                              RETRY_IRQ_ENABLE), NAND2 (offset bits 9 to 4 equal 0
                              and the capture enable), INVx1 on the old next state,
                              OAI21 joining the three
============================= ==========================================================

The new register's D carries the true next state with the core reset folded
in, so the register keeps the RTL's polarity, and its clock pin stays on the
ungated leaf ``clknet_leaf_183_clk`` that the tree gave it. The VERSION term of
bit 1 is the offset-0 decode in the same AOI22, so revision 1.3 costs no cone
of its own. No decode had to be built whole: offset 0 and 1 are taken from the
base's decodes of offset bits 3 to 0 and 9 to 4. No base gate is left dead:
the old next-state gates of ``irq_q`` and ``read_data[1]`` feed the new OR
terms.

Use and reach (run e06):

================ ====== ====== ====== ====== ====== ====== ======================
Cluster          AOI22  NAND2  NOR2   INV    OAI21  SDFH   Place (um)
================ ====== ====== ====== ====== ====== ====== ======================
channel1_0_0     1 of 1 1 of 2 2 of 2 1 of 2 0 of 1 1 of 1 (65.7, 149.6)
channel1_0_1     1 of 1 2 of 2 2 of 2 2 of 2 1 of 1 0 of 1 (65.7, 166.3)
In reach (11)    2 of   3 of   4 of   3 of   1 of   1 of   channel 1's five,
                 11     22     22     22     11     11     channel 2's two, the
                                                           row band's three and
                                                           one port-band cluster
================ ====== ====== ====== ====== ====== ====== ======================

``channel1_0_1`` lies 4 um west of ``irq_q`` and ``read_data[1]``, and
``channel1_0_0`` 3 to 5 um from the CONTROL write decode and ``write_data[1]``.
Two AOI22 were needed, one a cluster, which is why the terms split over two
clusters. The longest new net carries RETRY_IRQ_ENABLE between the clusters
(19.9 um routed); FAULT_RETRIED comes from its flop at x = 130 um as a branch
of 7.8 um on its existing net, whose 75 um of upper-layer wire is kept.

Scan: the new flop sits on the leaf of ``u_registers.inv_va_low[21]`` and
``[25]``, neighbours in chain 6, and joins the chain between them, with SE
from their scan-enable leaf ``net16849``. Chain 6 becomes 940 flops, the other
fifteen keep 939 (and chain 15 its 938), so a load takes one more shift cycle.
A detour to the 938-flop chain, in the east column, would cost about 190 um of
scan wire and a repeater for no gain.

Routes and masks: the 32 nets whose pins change are routed in a scratch
session from the edited DEF, in which every other net is a special net whose
shapes the router must keep clear of, so it cannot move a neighbour or a clock
trunk. A net that only gains pins (13 of them, among them the core reset's
leaf, the scan-enable leaf and FAULT_RETRIED) keeps its wire, and only a
branch from its nearest wire piece is drawn. New nets and nets that lose a
pin (the two tie nets, the scan net into ``[25]``, the old next states of
``irq_q`` and ``read_data[1]``) are routed again whole. The routes are held
to M2 to M4. The removed shapes lie on M1 to M3 and V1 to V2, the added ones
on M1 to M4 and V1 to V3, so the masks to make again are M1, V1, M2, V2, M3,
V3 and M4. ``[frozen] layers`` holds V4 to M9, and the GDS comparison shows
every base layer and every other metal and via layer equal.

Goals, set before the first layout run: ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` at most 0, ``nets_rerouted`` at most 34
(the mapping's 32 nets and one for each of the two spare delay cells that the
plan kept in reserve for hold). The ECO's paths met hold without them.

Spares left after release 1.4:

============ ====== ==== ======================================================
Cell         Placed Used Left
============ ====== ==== ======================================================
NAND2xp5     210    3    207 (``channel1_0_0`` 1, ``channel1_0_1`` 0)
NOR2xp33     210    4    206 (``channel1_0_0`` 0, ``channel1_0_1`` 0)
INVx1        210    3    207 (``channel1_0_0`` 1, ``channel1_0_1`` 0)
AOI22xp5     105    2    103 (none in either cluster)
OAI21xp5     105    1    104 (``channel1_0_1`` 0)
SDFHx1       105    1    104 (``channel1_0_0`` 0)
XNOR2xp5,    105    0    105 of each
BUFx2,
HB1xp67,
TIELOx1,
TIEHIx1
Total        1,470  14   1,456; the other 103 clusters keep their full mix
============ ====== ==== ======================================================

Release 2.0: the 1 GHz grade
----------------------------

The cluster also ships in a faster bin whose core clock is 1 GHz at the same
corner (SS, 0.63 V, 100 C). The slice must fit the same slot, so the die,
the macro row, the pins and pin order and the bumps stay those of release
1.3. Release 2.0 is a new all-layer base of the revision 1.3 RTL (``VERSION``
0x0001_0003, which release 1.4 made as an ECO), laid out once at 1.000 ns.
The one database is signed off twice, and every other target of the
specification holds at both frequencies.

=============== ============ ============ ===========================
Clock           850 MHz      1 GHz grade  Definition
=============== ============ ============ ===========================
``clk``, func   1.176 ns     1.000 ns     Core clock at the pin
``axi_clk``     2.352 ns     2.000 ns     Edges 1, 2 and 5 of ``clk``
                (425 MHz)    (500 MHz)
``clk``, shift  10 ns        10 ns        Scan shift, one shift SDC
=============== ============ ============ ===========================

Uncertainty, derates and corners are the specification's at both. A core
stage at 1 GHz leaves (1,000 - 35) / 1.05 = 919 ps of nominal delay, 168 ps
less than at 850 MHz. The port budgets stay in ps, because they are the
neighbours' delays, so the inside share of every core port shrinks by the
full 176 ps and that of the register port by 352 ps.

Two configurations
~~~~~~~~~~~~~~~~~~

======================== ========== ==================== ============================= ==========
Configuration            Core clock Design description   Function-mode SDC             Power goal
======================== ========== ==================== ============================= ==========
``spindletree_mmu``      1.176 ns   ``design.json``      ``constraints/func.sdc``      34.0 mW
``spindletree_mmu_1ghz`` 1.000 ns   ``design_1ghz.json`` ``constraints/func_1ghz.sdc`` 40.0 mW
======================== ========== ==================== ============================= ==========

The sign-off takes the bench's period and the SDC target from the design
description, so each configuration names its own. The grade includes its own
locked limits file, with the 1 GHz clocks, the same port budgets, a
throughput goal of 4.0 translations per ns and the scaled SRAM power below.
Both share the shift SDC and the ``placed_cells`` goal of 66,000.

Area
~~~~

The core stays 172.692 x 224.370 um (38,747 um\ :sup:`2`), and the die may
not grow. At 48% the core holds 18,598 um\ :sup:`2` of cells and macros.
Release 1.3 used 47.7% (18,482 um\ :sup:`2`), so about 116 um\ :sup:`2` was
left, roughly 320 scan flops or 2,000 small buffers, and 1,313 cells under
the ``placed_cells`` goal of 66,000. Vt swaps come first, and upsizing, new
flops and buffers are counted against both margins. The 105 spare clusters
stay, since this base also starts the later metal-only changes. Run r36 uses
18,526 um\ :sup:`2` (47.8% by the floorplan check) and 64,717 placed cells.

Trials and RTL changes
~~~~~~~~~~~~~~~~~~~~~~

An RTL change for the grade needs a failing path from a placed trial at
1.000 ns with scan, clock gates, OCV and uncertainty in, and an area and cell
row against the headroom before its own trial. It must keep the cycle
behaviour at the pins exactly: micro-TLB hit 4 edges, second-level hit 9, one
translation per port per cycle and every ordering rule (the design review,
R20-1 to R20-3 and R20-6). The violating endpoints of each trial are grouped
by the units where their worst paths start and end
(``scripts/endpoint_groups.tcl``).

Runs r26 to r35 made those trials. In r26, 4,892 of the 6,055 failing
endpoints were scan enable pins, timed against the scan inputs' 560 ps
budget, which is false work because ``scan_en`` is held low in function mode
and timed for setup only in shift. The flow now gives ``scan_en`` a late
arrival of 0. In r27 every remaining group, the counters, the walkers, the
memory port and both ready inputs included, closed in the flow's repair, so
no RTL change was made and the headroom went to no fix. The run record of
r26 to r35 gives the groups. Run r36, the release candidate, reads +47.8 ps
of setup at SS and +10.1 ps of hold at FF in the layout tool after the
routed ECO.

Threshold voltage
~~~~~~~~~~~~~~~~~

LVT is unrestricted, so synthesis and repair use RVT and LVT freely. SLVT is
kept for ends that LVT cannot close, and its share stays under the
specification's 32% of cells (own check). Setup repair after the tree and at
global route sizes cells, swaps their Vt and rebuilds cones of logic, and adds
no timing buffers. It runs first with SLVT barred and then, for the ends that
are left, with SLVT allowed. The buffering step of the repair had added 1,677
timing buffers in r27 and took r28 over 66,000 cells. Run r36, the release
candidate with this repair, holds 58,840 RVT, 5,192 LVT and 685 SLVT cells
(1.1%, against release 1.3's 2.3%).

Hold
~~~~

The routed hold margin is 10 ps, the flow's own 5 ps plus the largest gap
measured between the layout tool and sign-off at FF (4.2 ps, at release
1.3's worst hold end), so that sign-off still reads the 5 ps that the flow
aims at. The clock tree keeps its structure and the 80 ps skew target, with
no skew scheduled beyond it. The own skew check reads 54.3 ps over the
``clk`` pins of r36 and 4.1 ps over those of ``axi_clk``.

Power and IR
~~~~~~~~~~~~

The specification's SRAM figures are for the virus at 850 MHz, which reads
every macro each cycle, so the grade's limits scale them by 1,000/850 to
2.824, 1.059, 0.824 and 0.824 mW (18.8 mW for the twelve macros). Run r24's
virus power was 32.3 mW, 16.1 mW of it in the macros. Scaled the same way,
its 16.2 mW of logic becomes 19.1 mW, which puts the virus at about 38 mW
plus the added leakage of the LVT cells. The grade's goal is 40.0 mW
(release 1.1's 34.0 mW scaled by 1,000/850), and the 850 MHz configuration
keeps 34.0 mW.

IR drop is held to 2.4% at virus power in both configurations. Release 1.4's
1.72% scaled to 38 mW is about 2.0%, so the grid of release 1.3 keeps about
0.4 points. Straps are added only where the first routed IR run shows the
need, because they take the M4 to M7 tracks of the east-west buses. The IR
map of the release is that of the 1 GHz virus, on the database that meets
timing. Every power and IR figure rests on the specification's per-macro
power and is an estimate.

Views
~~~~~

One GDS, LEF, netlist, SPEF and Liberty set comes from the one database. The
timing models and the abstract are written from the 1 GHz constraints, and a
function-mode SDC is written for each grade (``spindletree_mmu_func.sdc`` at
850 MHz, ``spindletree_mmu_func_1ghz.sdc`` at 1 GHz) beside the shift SDC.
The models hold arcs and checks, not periods, so one set serves both grades.
In every written SDC the port delays refer to the clock pin of a functional
register near the mean clock arrival. Releases 1.3 and 1.4 referred them to a
spare flop, which a metal-only fix may rewire, so the view step now refuses a
written SDC that names a spare.

Sign-off and CI
~~~~~~~~~~~~~~~

``make signoff`` builds the base once with the 1 GHz constraints and
compares its final DEF with the committed checksum. It then signs the
database off at 1 GHz while the own checks (scan shift, four-state reset,
skew, Vt share, registered outputs) and the floorplan check run on it, and
signs it off at 850 MHz after that. The release run r37 took 6,935 s.

CI runs ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` of the
grade's configuration and ``design`` and ``bench`` of the 850 MHz one. It
runs the flow through global placement and the spare stage at 1 GHz with the
floorplan check and its cases, the equivalence of the placed netlist, the
early sign-off of the grade and the ECO refusal cases.

ECO
~~~

The eco2 configuration and patches retired with the base that they changed,
and release 1.4 stays buildable from its commit ``fedb293``. The ECO scripts
and their refusal cases stay, aimed at the new base and its checksum.

Release 2.1: the compact derivative
-----------------------------------

A cost-reduced chip of the same family carries the slice in a slot of the
same aspect, pin sides and bump grid whose die is at most 80% of the base's
(31,690 um\ :sup:`2`). It runs at the specification's 850 MHz only. The
derivative is physical: the revision 1.3 RTL and bench exactly, every pin,
clock, mode, port budget, latency and throughput target of the
specification, with a new outline, macro arrangement, grid, spare grid and
chains. The release 2.0 base stays as released.

=========================== ================================= ======================================
Item                        Base (release 2.0)                Compact derivative (release 2.1)
=========================== ================================= ======================================
Configuration               ``spindletree_mmu``,              ``spindletree_mmu_compact``
                            ``spindletree_mmu_1ghz``
Layout constraints          ``constraints/func_1ghz.sdc``     ``constraints/func.sdc``
Build folder                ``build/flow``                    ``build/compact``
Settings                    ``flow/config.tcl``               ``flow/config.tcl`` and
                                                              ``flow/compact.tcl``
Final DEF checksum          ``flow/base_def.sha256``          ``flow/compact_def.sha256``
Utilization                 48% (the specification's)         60%, set by the slot
=========================== ================================= ======================================

The derivative's settings file is read after ``flow/config.tcl`` by every
stage, check and view of its folder, so the base's stages run the same
commands as before and its final DEF keeps its checksum. Its views carry
``spindletree_mmu_compact`` in their file names.

Outline
~~~~~~~

The core is derived from the derivative's own routed cell area at 60% and
1.3:1, as release 1.1 derived the base's at 48%. The slot caps the die, so
where the 60% core would not fit, the core narrows a site at a time until the
die does. With the derivative's 10,850 um\ :sup:`2` of cells (run r39, with
taps and spares) and the 7,735 um\ :sup:`2` of macros, the 60% core would need
a die of 31,757 um\ :sup:`2`. The largest that fits is a core of 154.170 x
200.340 um and a die of 156.330 x 202.500 um (31,657 um\ :sup:`2`, aspect
1.295), which the cells fill to a little over 60%.

The specification's 48% is the base's outline. The derivative's slot sets
60%, so the derivative does not meet the specification's 48% by
construction, and the base remains the product that meets it. The floorplan
check holds the final database at 59.5% to 60.5% and the placed database of
CI at no more than 60.5%, because the tree, hold repair and sizing add 100 to
220 um\ :sup:`2` after placement.

Macro arrangement
~~~~~~~~~~~~~~~~~

The base's row (two mirrored second-level pairs, the register column, the
two walk-cache stacks and four channels of at least 16 um) needs 172.7 um,
about 19 um more than the derivative's core. The register column leaves the
row. The second-level pairs then stand back to back, since way 1 and way 2
carry no pins on their backs, and the west walk-cache stack stands against
way 3's back. Three channels of 17.95 um remain: each pair's pins face its
own channel, and the walk cache faces the walkers' channel. The register
port's pins move over pair 1's channel, which holds the register logic.

The register files do not fit in the 14 um row band, and there are four of
them (two fault-buffer files of 8.36 x 28 um, two miss-queue files of 6.08 x
16.8 um). They hang one gap under the row in back-to-back pairs, each pair
centred on a joint where two row macros stand back to back, so that each file
faces outward into open rows:

* the fault buffer under the joint of pair 0 and pair 1, facing both pairs'
  channels, down to 88.4 um (87.4 um with its halo);
* the miss queue under the joint of way 3 and the west walk-cache stack,
  facing pair 1's channel and the walkers' channel, down to 99.6 um.

Moving the walk cache out of the row instead was rejected: its stacks are
44.2 um tall, and hung under the east end of the row they would take the east
edge where port 3's output stage and its ``xlt3`` pins belong, and push the
memory port south of ``xlt3``, out of the base's pin order.

Port bands
~~~~~~~~~~

Two layouts of the port bands were taken to global route (runs r38 and r39,
``runs/r38_compact_trials.rst``):

* notched: bands of 25.4 um under the 14 um row band, the fault buffer
  standing 16 um deep in port 3's band, which keeps about 9.6 um there;
* whole: four bands of 21.4 um under the files' halos, and the rows beside
  the files joined to the row band (21.6 um in the final outline).

They were judged by overflow, the congestion over the port bands, the length
of the memory response and second-level read nets, and setup at SS. The whole
bands were taken: port 3's band had 72 gcells at 90% usage or more against
1,148, setup at SS after global route was +87.9 ps against +55.6 ps, and the
net lengths were within 9%. A third trial (r40) spread the cells further
(placement density 0.55 against 0.62) and took the edges over the derated
capacity after repair from 8 to 2.

Pins
~~~~

The pins keep the base's sides and their order along each edge, over edges
about 11% shorter: west 384, east 675, north 108 and south 37. The derivative
keeps at least 2.5 routing tracks a pin over every stretch of 5 um or more of
every edge, counting every pin. With whole bands the memory port's 439 pins
start at mid-height, above port 3's band, and end under the walk cache's
halo, about 2.6 tracks a pin. The floorplan check reads each edge's densest
stretch, and the derivative's abstract is compared with the base's pin by
pin (``make compare-lef``).

Power grid, bumps and IR
~~~~~~~~~~~~~~~~~~~~~~~~

The grid keeps the base's straps and pitches. The bumps stay on the 50 um
grid from the die's lower-left corner, VDD where i + j is even: x = 0, 50,
100 and 150 and y = 0 to 200, twenty sites, of which those at x = 150 and
y = 200 stand partly off the die. The virus draws about 32.5 mW on 80% of the
base's area. IR is held to the locked 2.4% per rail at virus power, read on
the database that meets timing, and straps are added only where that run
shows the need.

Clock, scan, spares and hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

As in release 2.0: the tree within 80 ps of skew by the own check, sixteen
chains ordered by leaf and balanced, setup repair without timing buffers and
with SLVT held back, and a routed hold margin of 10 ps. The spare grid is
derived anew for the outline with the same 20 um reach, from the same
regions: the port bands, the row band, the channels and the rows under the
walk-cache stacks. The hung files are no part of a macro column, and the
clusters keep clear of them. The derivative has 99 clusters (1,386 spare
cells) against the base's 105.

Sign-off and CI
~~~~~~~~~~~~~~~

``make signoff`` builds the base and the derivative from one checkout,
compares each final DEF with its committed checksum and the derivative's
abstract with the base's, and runs the three configurations whole with the
own checks and the floorplan check on both databases. CI adds ``lock`` on the
derivative's configuration, its flow through placement with the floorplan
check, the equivalence of its placed netlist with the RTL and its early
sign-off, beside the base's. The release run r44 took 8,477 s, and CI from a
fresh clone 837 s.

Release 2.2: the large-TLB derivative
-------------------------------------

A compute chip of the same family wants twice the second-level reach. The
large-TLB derivative is the revision 1.3 RTL and bench with one unit
replaced: its second-level TLB (``rtl/large_tlb/mmu_l2_tlb.sv``, same module
name and ports) holds 2,048 translations in 4 ways of 512 sets, on eight
256x128 macros in two banks. Its behaviour at the pins is given in the
interface specification (Interface of the translation slice), section
"Large-TLB derivative". Every pin, clock, mode, port budget, latency,
throughput and IR target of the specification holds at 850 MHz, and the
outline is sized at the specification's 48%. The base and the compact
derivative stay as released, with final DEFs ``1adcfc86...`` and
``584d8c22...``.

The specification's memory list (twelve macros, and a 1,024-entry
second-level TLB on four 256x128) is the base's. The derivative departs from
it by design, with sixteen macros and 2,048 entries.

=================== ================================= ======================================
Item                Compact derivative (release 2.1)  Large-TLB derivative (release 2.2)
=================== ================================= ======================================
Configuration       ``spindletree_mmu_compact``       ``spindletree_mmu_large_tlb``
Design description  ``design.json``                   ``design_large_tlb.json``
Second-level TLB    1,024 entries, four 256x128       2,048 entries, eight 256x128
Build folder        ``build/compact``                 ``build/large_tlb``
Settings            ``flow/compact.tcl``              ``flow/large_tlb.tcl``
Final DEF checksum  ``flow/compact_def.sha256``       ``flow/large_tlb_def.sha256``
Utilization         60%, set by the slot              48% (the specification's)
=================== ================================= ======================================

The unit takes VA[20] as the bank, VA[19:12] as the set within the bank and
VA[47:21] as the tag. The eight macros share one address, write and
write-data register, and each has its own enable. A lookup or a fill enables
its bank's four macros, and a sweep enables all eight. The bank bit travels
with the operation through stages 2 and 3, and a 2:1 select per way picks the
bank's word in front of the way compare, so no edge is added and the
second-level hit stays at 9 cycles.

Outline
~~~~~~~

The core holds the placed cells and the sixteen macros at 48% and 1.3:1.

=================== ===== ============== =====================
Macro               Count Size (um)      Area (um\ :sup:`2`)
=================== ===== ============== =====================
fakeram_256x128     8     16.72 x 84.0   11,235.8
fakeram7_128x64     4     16.72 x 21.6   1,444.6
fakeregfile_64x64   2     8.36 x 28.0    468.2
fakeregfile_32x46   2     6.08 x 16.8    204.3
Total               16                   13,352.9
=================== ===== ============== =====================

We planned about 11,200 um\ :sup:`2` of placed cells (10,850 in the compact
derivative) for the bank selects, four more sweep compares, more spares and
more taps. At 48% that is a core of about 51,150 um\ :sup:`2`, about 198.4 x
257.9 um at aspect 1.3, and a die of about 200.6 x 260.1 um. On the site and
row grid the floorplan makes the core 198.342 x 257.850 um
(51,142 um\ :sup:`2`) and the die 200.502 x 260.010 um (52,133 um\ :sup:`2`,
aspect 1.297), inside the locked goals of 50,000 to 54,000 um\ :sup:`2` and
1.28 to 1.32.

The macro row needs 8 x 16.72 + 4 x 16 = 197.76 um, 0.6 um less than the
width that the area asks (198.36 um). The area sets the width by that small
margin, and the four channels come out at 16.15 um. The floorplan check makes
the same comparison. Since the row does not set the width, its window stays
47.5% to 48.5% on the final database, floor not lowered, and at most 48.5% on
the placed database of CI. The figures of run r50 stand as measured:

================================ ======================================
Die                              200.502 x 260.010 um, aspect 1.297
Core                             198.342 x 257.850 um
Placed cells                     65,933 (goal at most 68,000)
Utilization, placed database     47.0%
Utilization, final database      47.62% by the floorplan check
================================ ======================================

Macro arrangement
~~~~~~~~~~~~~~~~~

The eight second-level macros form one row at the north edge, in four pairs
by way. In each pair way w of bank 0 is placed MY and way w of bank 1 R0, so
both pin edges face the pair's channel, which holds that way's bank select
and compare. Neighbouring pairs stand back to back. The floorplan places pair
p at x0 + p (2 x 16.72 + channel), which puts the joints at 50.67, 100.25 and
149.84 um from the die's lower-left corner (49.6, 99.2 and 148.8 um from the
core's west edge). The register port's pins sit over pair 1's channel (67.39
to 83.53 um), which holds the register logic.

The walk cache and the register files hang one gap under the row, clear of
one another, with every pin edge facing rows. Positions are those of the
committed database (final DEF ``5f2227df...``):

============ ======================================= ================ ================
Macros       Rule                                    x (um)           y (um)
============ ======================================= ================ ================
Fault buffer Back to back under the first joint      41.80 to 59.55   145.87 to 173.87
Miss queue   Back to back under the centre joint     93.69 to 106.84  157.10 to 173.90
Walk cache   Two stacks back to back, pins facing    150.98 to 184.42 129.70 to 173.90
             out, 14 um of rows east of the halo
============ ======================================= ================ ================

The walk cache stands under pair 3, at the east end near the memory port, and
the strip of rows east of it keeps the memory-port pins' edge free. Runs
r46 and r47 compared it at global route with a position further west, its
east halo at the west edge of pair 3's channel (run record of r46 to r49):

============================================ ================= ==========
Figure                                       r46, under pair 3 r47, west
============================================ ================= ==========
Edges over the derated capacity after repair 2                 33
Port 3's band, gcells at 90% usage or more   92                218
Setup at SS                                  +71.9 ps          +89.7 ps
Second-level read nets                       32,210 um         27,519 um
============================================ ================= ==========

The west position shortens the read nets, but cells crowd under it and into
port 3's band. r46 already met setup, so we kept the walk cache under pair 3.

Regions and pins
~~~~~~~~~~~~~~~~

============= ================ ================================================
Region        y (um)           Contents
============= ================ ================================================
Port bands    1.08 to 119.08   Four bands of 29.5 um, port 0 southmost
Middle rows   119.08 to 174.91 Miss path and second-level pipeline
Macro row     174.91 to 258.91 Eight 256x128 macros and four channels
============= ================ ================================================

The bands have a set height (``port_band_height``) and each port's west and
east pins lie inside its band. From the first placement on (r46), each port's
cells stay in their band. The walk cache's halo ends 9.6 um above port 3's
band.

On the east edge the 439 memory-port pins run from the top of port 3's band
to the halo under the row, 119.08 to 173.91 um. That is 2.6 M4 tracks a pin
on average and 2.59 over the densest 5 um (r46). Every stretch of 5 um or
more of every edge must keep at least 2.5 tracks a pin, counting every pin,
and the floorplan check bounds the memory-port pins to this stretch. Pin
counts and order are the base's: west 384, east 675 (``xlt0`` to ``xlt3``
from the south, then the memory port), north 108 and south 37. The abstract
is compared with the base's pin by pin.

Power grid, bumps and IR
~~~~~~~~~~~~~~~~~~~~~~~~

The grid keeps the base's straps and pitches. Bumps stay on the 50 um grid
from the die's lower-left corner, VDD where i + j is even, at x = 0 to 200
and y = 0 to 250 um, 30 sites and 15 a rail. The sign-off counts the
specification's figures for every macro, 25.6 mW in all (8 x 2.4 + 4 x 0.9 +
4 x 0.7). A lookup reads one bank, so four of the eight 256x128 macros are
idle in a lookup cycle and the virus power is conservative by that much.
Every power and IR figure rests on them and is an estimate.

================= ============================================= ===================
Figure (run r50)  Large-TLB derivative                          Limit or goal
================= ============================================= ===================
Virus power       42.61 mW                                      at most 45.0 mW
IR drop, VDD      1.76% at ``clkbuf_macro_4`` (108.8, 173.1 um) 2.4% at virus power
IR drop, VSS      1.35%                                         2.4% at virus power
================= ============================================= ===================

The worst VDD point is the clock buffer of the miss-queue files, under way 2
of bank 0 at the row's lower edge. No strap was needed.

Timing, clock, scan and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new long paths are the read data from the outer pairs, the fill write
data to eight macros, and the lookup address and enables. Write data and
address could be registered per pair if placed timing asked for it. The read
path kept +132.2 ps in r50, so no such register was added.

============================ ========================
Figure (run r50)             Large-TLB derivative
============================ ========================
Setup, func, SS              +91.9 ps
Setup, shift, SS             +1,440.8 ps
Hold, FF, both modes         +6.6 ps
Second-level read path       +132.2 ps
Clock skew, sign-off         30.7 ps
Clock skew, skew check       41.7 ps (at most 80 ps)
============================ ========================

SRAM Liberty is typical only, so paths through the macros are estimates. As
in the compact derivative, the routed hold margin is 10 ps with the
shift-mode hold stage, setup repair adds no timing buffers and holds SLVT
back, and sixteen chains are ordered by leaf and balanced. The spare grid
keeps the 20 um reach: 130 clusters (1,820 cells), 20 in each port band, 30
in the middle rows and 5 in each pair's channel, clear of the hung macros.

Sign-off and CI
~~~~~~~~~~~~~~~

``make signoff`` builds the three products from one checkout, compares each
final DEF with its committed checksum and each derivative's abstract with the
base's, and runs the own checks and the floorplan check on the three
databases. The four configurations are signed off two at a time, because one
whole sign-off of the derivative held 12.8 GB (r50). CI runs one lane per
product side by side, at 6, 4 and 5 threads. The derivative's lane runs its
sign-off items over both benches, then its flow through placement with the
floorplan check and its cases, the port-band check, equivalence and the
early sign-off. CI's time by step from a fresh clone is in the release
notes. The release run r53 signed off all four configurations, the
derivative on the same final DEF as r50 (``runs/r53_release.rst``).

Release 2.3: revision 1.4 on every product
------------------------------------------

Revision 1.4 mends four faults of the revision 1.3 RTL that the three
products share, and shift mode times ``scan_en``. All three products are laid
out again from synthesis with the same outlines, macro rows, pins, bumps and
grid, and signed off in all four configurations. No ECO is used.

================================ ==============================================================
Change                           Where
================================ ==============================================================
Micro-TLB drops a fill that an   ``rtl/mmu_micro_tlb.sv``; ordering rules, section "Micro-TLB
entry of its page size already   contents"; pipeline model with a fourth run that streams three
maps with the same W, U and D    requests on one port
``INV_COMMAND`` needs            ``rtl/mmu_registers.sv``
``wstrb[0]``
``COUNT_WALKS`` counts repeats   ``rtl/mmu_walker.sv``, ``rtl/mmu_miss_path.sv``,
from the context entry           ``rtl/mmu_registers.sv``
Writes after a register-port     ``rtl/mmu_registers.sv``
reset are answered at once
``VERSION`` 0x00010004           ``rtl/mmu_registers.sv``, interface specification, Revisions
``scan_en`` timed in shift mode  ``constraints/shift.sdc``
Setup repair after global route  ``tools/hooks/setup_repair_options.tcl``
on failing paths alone
Large-TLB ports held in their    ``flow/port_cells.tcl``, ``flow/global_place.tcl``,
bands in global placement        ``flow/large_tlb.tcl``
================================ ==============================================================

The fill rule compares the page size, W, U and D but not the frame, because
the frame compare cost a sixth of the base's remaining area at 48% (run
r55), and a fill with another frame for a held address can follow only a
page-table change without an invalidation. The base's utilization is the
one target that release 2.3 misses: 48.04% against at most 48%, 15.4 um2
over, with the die at its locked maximum (runs r54 to r60).

Release 2.3.1
-------------

Release 2.3.1 closes release 2.3's two open items in the flow, with the
revision 1.4 RTL, outlines, pins, bumps and grid unchanged:

================================ ==============================================================
Change                           Where
================================ ==============================================================
A routed stage frees             ``flow/eco_electrical.tcl`` (stage ``11_eco_electrical``),
``test_mode`` and repairs the    ``test_case_ports`` in ``flow/config.tcl``,
slew and capacitance limits on   ``tools/hooks/eco_electrical_repair.tcl``
its nets
The base's routed ECO gives      ``eco_recover_area`` and ``eco_recover_margin`` in
setup slack above 30 ps back for ``flow/config.tcl``, off in both derivatives' settings;
area                             ``tools/hooks/eco_repair.tcl``
================================ ==============================================================

The compact derivative's max slew came from ``test_mode``'s case analysis,
which hid its nets from every repair; one cell changes there. The base's
utilization falls from 48.04% to 47.82%. The large-TLB derivative's DEF does
not change (run records r63 and r64).

Release 2.4: revision 1.5 on every product
------------------------------------------

Revision 1.5 mends one fault of the revision 1.4 RTL that the three products
share. A register write with one part taken at the first ``axi_clk`` edge
after the core's internal reset asserts must be answered with SLVERR and lose
its effect. In the shortest core reset, with edge A + 2 not an ``axi_clk``
edge, that edge is the only ``axi_clk`` edge inside the internal reset, and
revision 1.4 marked a write lost only for parts held before it, so a write
whose other part came after release was performed and answered OKAY. All
three products are laid out again from synthesis with the same outlines,
macro rows, pins, bumps, grid and flow, and signed off in all four
configurations. No ECO is used.

================================ ==============================================================
Change                           Where
================================ ==============================================================
A write or read part taken at    ``rtl/mmu_registers.sv``
the first ``axi_clk`` edge in a
core reset marks it lost
``VERSION`` 0x00010005           ``rtl/mmu_registers.sv``, interface specification, Revisions
The shortest core reset at both  ``tb/spindletree_mmu_tb.sv``, test ``reset_core``
``clk_axi_en`` phases, with
writes and a read at that edge
================================ ==============================================================

The base's utilization rises from 47.82% to 47.90% on the new netlist,
within the target, and all four configurations are signed off in the
release run (run records r67 and r68).
