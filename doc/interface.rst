Interface of the translation slice
==================================

Spindletree-MMU translates the virtual addresses of four client ports into
physical addresses. Each port has its own micro-TLB. Misses go to a shared
second-level TLB and, when that misses too, to eight hardware walkers that read
the page tables through one memory port to the L2. Faults are kept in a fault
buffer that software reads over an AXI4-Lite register port.

This document gives what is seen at the pins of ``spindletree_mmu``.
The testbench and the reference model are written from it. Internal structure,
floorplan and budgets are in the plan (``plan.rst``).

Conventions
-----------

* Signals are sampled and driven on the rising edge of ``clk`` (the core
  clock, 1.176 ns, or 1.000 ns in the 1 GHz grade), except the register port
  and ``irq_fault``, which belong to ``axi_clk``.
* A transfer on a valid/ready channel takes place at an edge at which valid and
  ready are both high. A cycle is the time between two core edges.
* Port ``p`` runs from 0 to 3. ``reqP_valid`` below stands for ``req0_valid``
  to ``req3_valid``, and so on.
* Widths: virtual address 48 bits, physical address 44 bits (PPN 32 bits),
  ASID 16 bits, client tag 12 bits.

Ports
-----

Clock, resets and test (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ===== ================================================
Signal          Dir   Width Description
=============== ===== ===== ================================================
``clk``         in    1     Core clock, 850 MHz or 1 GHz by grade in
                            function, 100 MHz in shift
``rst_n``       in    1     Core reset, active low, asynchronous at the pin
``rst_axi_n``   in    1     Register-port reset, active low, asynchronous at
                            the pin
``scan_en``     in    1     Scan shift enable, also opens the clock gates
``test_mode``   in    1     Bypasses both reset synchronizers
``scan_in``     in    16    Scan chain inputs
``scan_out``    out   16    Scan chain outputs (low in the RTL, since the
                            chains are stitched after placement)
=============== ===== ===== ================================================

In function mode ``scan_en`` and ``test_mode`` are held low. In shift mode
both are high and ``clk`` runs at 100 MHz. No other mode is supported.

Requests (west edge)
~~~~~~~~~~~~~~~~~~~~

=============== ===== ===== ================================================
Signal          Dir   Width Description
=============== ===== ===== ================================================
``reqP_valid``  in    1     Request present
``reqP_ready``  out   1     Slice takes the request at this edge
``reqP_va``     in    48    Virtual address
``reqP_asid``   in    16    Address-space ID
``reqP_tag``    in    12    Client tag, returned with the result
``reqP_write``  in    1     Write access (otherwise a read)
``reqP_user``   in    1     User access (otherwise a supervisor access)
=============== ===== ===== ================================================

Fault and retry returns (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ===== ================================================
Signal          Dir   Width Description
=============== ===== ===== ================================================
``retP_valid``  out   1     Return present for one cycle (no ready)
``retP_tag``    out   12    Tag of the request
``retP_retry``  out   1     1: send the request again later. 0: a fault was
                            recorded
``retP_cause``  out   2     Fault cause when ``retP_retry`` is 0, else 0
=============== ===== ===== ================================================

Translations (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ===== ================================================
Signal          Dir   Width Description
=============== ===== ===== ================================================
``xltP_valid``  out   1     Translation present
``xltP_ready``  in    1     Receiver takes it at this edge
``xltP_pa``     out   44    Physical address
``xltP_tag``    out   12    Tag of the request
``xltP_write``  out   1     Access type of the request
=============== ===== ===== ================================================

Memory port to the L2 (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== ===== ===== ===========================================
Signal               Dir   Width Description
==================== ===== ===== ===========================================
``mem_req_valid``    out   1     Request present
``mem_req_ready``    in    1     L2 takes the request at this edge
``mem_req_addr``     out   44    Byte address of an 8-byte entry
                                 (bits 2:0 are 0)
``mem_req_cas``      out   1     1: compare-and-swap. 0: read
``mem_req_id``       out   3     Walker number
``mem_req_compare``  out   64    Expected entry value (compare-and-swap only)
``mem_req_swap``     out   64    New entry value (compare-and-swap only)
``mem_rsp_valid``    in    1     Response present
``mem_rsp_ready``    out   1     Slice takes the response at this edge
``mem_rsp_id``       in    3     ID of the request answered
``mem_rsp_data``     in    256   Aligned 32-byte block holding the entry
==================== ===== ===== ===========================================

Register port and interrupt (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== ===== ===== ===========================================
Signal               Dir   Width Description
==================== ===== ===== ===========================================
``clk_axi_en``       in    1     Register-port clock enable, a core-clock
                                 input placed beside the register port
``axi_awvalid``      in    1     Write address channel
``axi_awready``      out   1
``axi_awaddr``       in    12    Byte address
``axi_wvalid``       in    1     Write data channel
``axi_wready``       out   1
``axi_wdata``        in    32
``axi_wstrb``        in    4     Byte strobes
``axi_bvalid``       out   1     Write response channel
``axi_bready``       in    1
``axi_bresp``        out   2     OKAY (0) or SLVERR (2)
``axi_arvalid``      in    1     Read address channel
``axi_arready``      out   1
``axi_araddr``       in    12    Byte address
``axi_rvalid``       out   1     Read data channel
``axi_rready``       in    1
``axi_rdata``        out   32
``axi_rresp``        out   2     OKAY (0) or SLVERR (2)
``irq_fault``        out   1     Fault interrupt, level, on ``axi_clk``
==================== ===== ===== ===========================================

Each functional output is driven from a flop, gated by the reset of the logic
behind it as described under `Resets`_. The slice's ready outputs never depend
on the partner's valid in the same cycle.

Clocks and port timing
----------------------

The slice is signed off at two grades of the core clock. Setup uncertainty
is 35 ps and hold uncertainty 8 ps at both, with 5% of derate.

=============== ==================== ==================== ==================
Clock           850 MHz              1 GHz grade          Shift mode
=============== ==================== ==================== ==================
``clk``         1.176 ns             1.000 ns             10 ns
``axi_clk``     2.352 ns (425 MHz)   2.000 ns (500 MHz)   ``clk``, gate open
=============== ==================== ==================== ==================

Each port's outside delay is a budget in ps, the same in both grades, because
it is the neighbour's delay. It counts from the slice's mean clock arrival at
its registers, and its minimum is 0 ps for hold. The inside share below is
the period less the setup uncertainty and the budget, before derate, so at
1 GHz every core port has 176 ps less and the register port 352 ps less.

======================================= =========== ======= ========= =========
Ports                                   Clock       Outside Inside at Inside at
                                                    (ps)    850 MHz   1 GHz
======================================= =========== ======= ========= =========
``reqP_*`` in                           ``clk``     560     581       405
``reqP_ready`` and ``retP_*`` out       ``clk``     470     671       495
``xltP_*`` out                          ``clk``     470     671       495
``xltP_ready`` in                       ``clk``     520     621       445
``mem_rsp_*`` and ``mem_req_ready`` in  ``clk``     520     621       445
``mem_req_*`` and ``mem_rsp_ready`` out ``clk``     450     691       515
``clk_axi_en`` in                       ``clk``     560     581       405
``axi_*`` and ``irq_fault``, in and out ``axi_clk`` 1,060   1,257     905
======================================= =========== ======= ========= =========

In shift mode every port has 3,000 ps outside at the 10 ns clock. Everything
else seen at the pins, every cycle count, handshake, ordering rule and
register, is the same in both grades.

Translation
-----------

Requests
~~~~~~~~

A request is taken at an edge with ``reqP_valid`` and ``reqP_ready`` high. The
client may change or drop a request that has not been taken. ``reqP_ready`` can
fall at any time, for example when the port's output queue fills behind a low
``xltP_ready``, and is low during a core reset and for a short time after it.

Once raised, ``xltP_valid`` and its ``pa``, ``tag`` and ``write`` stay
unchanged until the translation is taken, except in a core reset.

A request that is taken is answered exactly once, on the same port, by one
of:

* A translation on ``xltP``, with the tag and access type of the request and
  ``pa`` = {PPN, VA[11:0]} for a 4 KB page or {PPN[31:9], VA[20:0]} for a
  2 MB page.
* A fault return on ``retP`` with ``retry`` = 0 and the cause, after the fault
  has been recorded in the fault buffer.
* A retry return on ``retP`` with ``retry`` = 1 and ``cause`` = 0, when a
  resource was full. The slice keeps nothing of the request, and the client is
  expected to send it again later.

The one exception is a core reset, which drops the requests in flight without
an answer. The clients are reset with the core.

Tags are not checked for uniqueness. A client that wants to match results to
requests keeps its tags unique among its requests in flight.

Fault causes
~~~~~~~~~~~~

The classes follow the hardware-walk scheme of the thesis "Memory Management
Unit Design Supporting the Linux Operating System" (section 2.5.1).

===== ===================== ==============================================
Code  Cause                 Condition
===== ===================== ==============================================
0     not present           Context entry invalid, or a table entry with
                            bit 0 clear, at any level
1     write to read-only    Write access and effective W = 0
2     privilege             User access and effective U = 0
3     (never sent)
===== ===================== ==============================================

When several apply, the cause is the first in this order: not present,
privilege, write to read-only. A supervisor access ignores U.

Faults are decided only by walks, from entries read at that walk. A micro-TLB
or second-level hit that fails the user, write or dirty check is treated as a
miss and walked.

Order of results
~~~~~~~~~~~~~~~~

* Translations of one port may leave in any order, and hits may overtake
  misses.
* Fault returns of one port leave in the order in which their requests were
  taken, and their records enter the fault buffer in that order. A fault is
  recorded only when all older requests of its port has been resolved, that
  is translated, retried or recorded.
* Retry returns may leave in any order.
* Results of different ports are independent.

Capacity
~~~~~~~~

Each port's micro-TLB holds ``MICRO_TLB_ENTRIES`` translations, a parameter
that the specification allows from 12 to 18 (16 planned). The bench must not
depend on the exact value. A fill that is written goes into a free entry,
else into the victim of a tree pseudo-LRU over the entries. Every leaf of the
tree is at least three nodes deep, so with only fills between, an entry just
written survives the next seven fills.

A fill is not written when the micro-TLB holds an entry of the same ASID and
page size that maps its address with the same W, U and D, for a 4 KB page or
for any 4 KB piece of a held 2 MB page. The held entry then keeps answering
with its own frame, so with a working set of at most 12 pages a port, each
page streamed on a port hits at the micro-TLB hit latency after its first
fill. A fill with another frame for a held address follows only a page-table
change without an invalidation, after which either translation may be used
(see `Walk rules`_). Which requests around that fill hit is given
under `Where requests meet`_.

Once a working set of at most 12 pages a port is held whole, it stays while
only its pages are used. After other pages were used, the pseudo-LRU victim
choice can take several passes over the set to get there, and the number of
passes is free. A working set of more than 18 pages a port does not fit.

The second-level TLB holds 1,024 translations in 256 sets of 4 ways, indexed
by VA[19:12]. A 2 MB page takes one entry for each 4 KB piece that was used.
A fill takes an invalid way first, so a working set with no more than 4 pieces
of one VA[19:12] stays resident until an invalidation that names it.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Latency is counted in core edges from edge 0, the edge that takes the request.
A latency of N means that the output register is loaded at edge N, so that
``xltP_valid`` is high in the cycle after edge N and the translation can be
taken at edge N + 1.

=========================== ======= ========================
Case                        Latency Specification's limit
=========================== ======= ========================
Micro-TLB hit               4       5
Second-level hit            9       9
=========================== ======= ========================

A second-level hit takes two edges more than the seven of the first pipeline
sketch. The miss is known only after the permission check at edge 2, and it
leaves the port from its miss buffer, which keeps one request a cycle flowing
behind a registered ready. The answer then passes the port's output queue like
a hit. The limit is met, with no edge to spare.

These hold without contention: ``xltP_ready`` high, the port's output queue
empty and, for a second-level hit, no other port's miss ahead in arbitration
and no sweep in progress. Walks have no fixed latency, since they wait on the
memory port.

On hits each port takes and translates one request per cycle while its
``xltP_ready`` is high, which gives 4 / 1.176 ns = 3.401 translations per ns
for the slice, and 4.000 in the 1 GHz grade.

Page tables and walks
---------------------

Table format
~~~~~~~~~~~~

A walk starts at the context entry of the request's ASID, at
``CONTEXT_BASE + ASID * 8``. Bit 0 of the context entry is valid, bits 43:12
hold the PPN of the level 4 table, and the other bits are ignored.

Levels 4 to 1 follow, indexed by VA[47:39], VA[38:30], VA[29:21] and VA[20:12].
The entry of a level lies at ``PPN * 4096 + index * 8``, where PPN comes from
the entry above. Entries are 8 bytes.

===== ============== =====================================================
Bit   Name           Meaning
===== ============== =====================================================
0     present        Entry is in use
1     writable       Writes allowed (W)
2     user           User accesses allowed (U)
5     accessed       Set by the walker before a leaf is used (A)
6     dirty          Set by the walker before a leaf is used by a write (D)
7     page size      Level 2 only: the entry is a 2 MB leaf
43:12 PPN            Next table, or the page frame of a leaf
===== ============== =====================================================

Other bits are ignored. Bit 7 is ignored at levels 4, 3 and 1. Levels 4 and 3
never hold leaves and level 1 always does. A 2 MB leaf uses entry bits 43:21 as
its frame, and bits 20:12 are ignored.

Walk rules
~~~~~~~~~~

* The walk reads one entry per level and stops at the first entry that is not
  present (cause not present) or at the leaf.
* Effective W and U are the AND of bits 1 and 2 over the entries read at the
  levels walked, leaf included. The context entry has no W or U.
* A and D are used only at the leaf. The walker never reads or sets them in
  upper entries.
* A leaf is used only with A set, and for a write also with D set. When a
  request passes its permission check and the leaf lacks a bit that it needs,
  the walker sets the bit by compare-and-swap of the whole entry. Its
  ``compare`` is the entry as read, and ``swap`` is the same value with bit 5
  (and bit 6) set. One compare-and-swap sets everything that the requests
  waiting on that walk need at that time. It sets A when any of them passes
  its check, and D when a waiting write passes W and U.
* A compare-and-swap succeeds when the returned lane equals ``compare``. When
  it does not, the walker reads the entry again with a new read and checks the
  new value as if it had just been reached. This repeats until the entry is
  used or faults.
* A request that fails its check sets nothing, so a fault never sets A or D.
* A miss to a page that is already being walked in the same epoch (the time
  between two invalidations, see `Invalidation`_) waits on that walk instead
  of starting one. The page is the ASID and VA[47:12] of the request.
* When the walk ends, each waiting request is checked with its access type.
  The request that started the walk is translated or faults. A request that
  joined the walk and fails its check (for example a write that joined after
  the compare-and-swap was issued without D) keeps its place and age in the
  miss queue, and a new walk is started for it, in which it is the request
  that started the walk.
* The fault record names the level at which the walk stopped: 0 for the
  context entry, 4 to 1 for a table level, and the leaf level for a privilege
  or read-only fault.
* Walks may start from upper-level entries held in the page-walk cache, so a
  walk may read fewer levels than four. A walk that started from cached
  entries and would fault is repeated from the context entry, reading all
  levels, and the fault is recorded only if that walk fails as well.

Software must invalidate after it clears a present bit, reduces W or U, moves a
page or a table, or changes ``CONTEXT_BASE``. Until then a request can be translated with
the old entry or the new one, but never with a mixture of the two. Setting a
present bit or raising W or U needs no invalidation, because a fault is always
confirmed by a walk that read each of its levels from memory.

Memory port
-----------

The memory port carries the walkers' reads and compare-and-swaps to the L2.

* A request is taken at an edge with ``mem_req_valid`` and ``mem_req_ready``
  high. Once raised, ``mem_req_valid`` and the request stay unchanged until it
  is taken, except in a core reset.
* ``mem_req_id`` is the walker number. Each walker has at most one request
  outstanding, so at most eight are outstanding and no ID is used twice before
  its response.
* A read (``cas`` = 0) returns the aligned 32-byte block that holds the entry.
  The entry is lane ``addr[4:3]``, at bits ``64 * lane + 63`` to
  ``64 * lane``. ``compare`` and ``swap`` carry no meaning on a read.
* A compare-and-swap (``cas`` = 1) asks the L2 to compare the 8 bytes at
  ``addr`` with ``compare`` and, when they are equal, to write ``swap``, as one
  atomic action. The response carries the block as it was before.
* The L2 gives exactly one response for each request taken, with the same ID,
  in any order and with any delay.
* The L2 holds ``mem_rsp_valid`` and the response until it is taken at an
  edge with ``mem_rsp_ready`` high. ``mem_rsp_ready`` is low while the core
  is in reset and is loaded high again at edge B + 2 (see `Resets`_), so the
  first response after a core reset is taken at edge B + 3 at the earliest.

The walkers share upper-level tables, so several reads of one address may be
outstanding together. A compare-and-swap loses when the entry has changed
since the walker read it, for example by software or by a walker of another
slice.

Register port
-------------

Clock
~~~~~

``axi_clk`` is ``clk`` through a clock gate whose enable is ``clk_axi_en``. It
rises on every core edge that ends a cycle in which ``clk_axi_en`` was high, so
its rising edges are core edges. The chip's clock controller drives
``clk_axi_en`` high in the core cycle before each rising edge of the clock of
the AXI4-Lite master (425 MHz, or 500 MHz in the 1 GHz grade), so that
``axi_clk`` rises with the master's clock. ``clk_axi_en`` must alternate,
high in one core cycle and low in the next, because the timing constraints
assume a period of two core cycles.
The enable is neither registered nor reset, so ``axi_clk`` keeps running
through a core reset. In shift mode the gate is open and ``axi_clk`` equals
``clk``.

Transfers
~~~~~~~~~

The port is an AXI4-Lite slave with a 12-bit byte address and 32-bit data.
Address bits 1:0 are ignored.

* One write and one read can be in progress at a time. A write is performed
  when both its address and its data have been taken, in either order. A new
  write's address or data is taken only at an ``axi_clk`` edge after the one
  that took the previous write's response. The same holds for reads.
* A read and a write in progress together are performed in either order.
* ``wstrb`` is honoured bytewise on the RW registers. The command registers
  ``FAULT_POP`` and ``COUNT_CLEAR`` act on any write. ``INV_COMMAND`` acts
  when ``wstrb[0]`` is set and the command field is not 0. A write to
  ``STATUS`` clears FAULT_RETRIED when ``wstrb[0]`` is set and ``wdata[3]``
  is 1, and the other bits of ``STATUS`` ignore writes.
* Offsets that the map does not list ignore writes, read as 0 and answer OKAY.
* Responses are OKAY except as described under `Resets`_.
* The write response of an ``INV_COMMAND`` write that acts is given when the
  invalidation has completed (see `Invalidation`_). Other writes load their
  response at the first ``axi_clk`` edge after the one that took the last of
  their address and data, and reads at the first ``axi_clk`` edge after the
  one that took their address.

Register map
~~~~~~~~~~~~

All registers reset to 0 with the core reset, except ``VERSION``. Bits that
the table does not list read as 0.

====== ======================== ====== =========================================
Offset Name                     Access Fields
====== ======================== ====== =========================================
0x000  ``VERSION``              RO     0x00010005 (see `Revisions`_)
0x004  ``CONTROL``              RW     [0] IRQ_ENABLE, [1] RETRY_IRQ_ENABLE
0x008  ``CONTEXT_BASE_LO``      RW     [31:12] context table PA[31:12]
0x00C  ``CONTEXT_BASE_HI``      RW     [11:0] context table PA[43:32]
0x010  ``INV_ASID``             RW     [15:0] ASID for commands 2 and 3
0x014  ``INV_VA_LO``            RW     [31:12] VA[31:12] for command 3
0x018  ``INV_VA_HI``            RW     [15:0] VA[47:32] for command 3
0x01C  ``INV_COMMAND``          WO     [1:0] 1 all, 2 by ASID, 3 by ASID and
                                       page, 0 nothing
0x020  ``STATUS``               R/W1C  [0] invalidation busy, [1] fault
                                       pending, [2] ``irq_fault``, [3]
                                       FAULT_RETRIED (write 1 to clear),
                                       [14:8] fault count (0 to 64)
0x030  ``FAULT_VA_LO``          RO     Oldest record: VA[31:0]
0x034  ``FAULT_VA_HI``          RO     Oldest record: [15:0] VA[47:32],
                                       [31:16] ASID
0x038  ``FAULT_INFO``           RO     Oldest record: [11:0] tag, [13:12] port,
                                       [14] write, [15] user, [17:16] cause,
                                       [20:18] level
0x03C  ``FAULT_POP``            WO     Any write removes the oldest record
0x040  ``COUNT_L2_LOOKUPS``     RO     Second-level lookups
0x044  ``COUNT_WALKS``          RO     Walks started and repeated
0x048  ``COUNT_WALKERS_BUSY``   RO     Core cycles with all eight walkers busy
0x04C  ``COUNT_CYCLES``         RO     Core cycles
0x050  ``COUNT_CLEAR``          WO     Any write clears the four counters
====== ======================== ====== =========================================

Write-only registers read as 0.

Fault buffer
~~~~~~~~~~~~

The fault buffer is one queue of 64 records in the order in which they were
written. The three ``FAULT_*`` registers show the oldest record, and read as 0
when the buffer is empty. A write to ``FAULT_POP`` removes that record and does
nothing when the buffer is empty. Software replays the faults of each port in
record order.

``STATUS[1]`` is set while the count is not 0. With IRQ_ENABLE set, a record
held raises ``irq_fault`` (see `Fault interrupt`_).

Fault-retry status
~~~~~~~~~~~~~~~~~~

``STATUS[3]`` (FAULT_RETRIED) is set when a request that faulted is answered
with a retry return and no record, because the fault buffer was full (the row
for a full fault buffer under `Where requests meet`_). Other retries leave it
unchanged, namely those for a full miss queue, for a port's window of 32
numbers and for a walk that an invalidation ended. The bit is held in the core
domain, so a retry sets it whatever the phase of ``clk_axi_en``. With
RETRY_IRQ_ENABLE set, it raises ``irq_fault`` (see `Fault interrupt`_).

The set can come well before the retry return leaves ``retP``, for example
when the return waits behind a translation of its port that is held by a low
``xltP_ready``. Once set, the bit stays 1 until a clearing write (see
`Transfers`_) or a core reset clears it. A register-port reset alone keeps
it. The outcome when a set and a clear meet is given under
`Where requests meet`_.

The bit tells software that at least one fault was retried since the last
clear, not how many. A retry that comes between software's read of ``STATUS``
and its clear is merged with the ones already seen and cleared with them, so
software reads the records again after each clear (see `Fault interrupt`_).

Fault interrupt
~~~~~~~~~~~~~~~

``irq_fault`` is a level from one flop on ``axi_clk``, and ``STATUS[2]``
reads the same flop. The flop follows two terms:

* IRQ_ENABLE (``CONTROL[0]``) and a fault count that is not 0
* RETRY_IRQ_ENABLE (``CONTROL[1]``) and FAULT_RETRIED (``STATUS[3]``)

Both enables are written bytewise with ``wstrb[0]``, are held in the core
domain on ``clk`` beside each other, and are cleared by the core reset only.
A write to ``CONTROL`` takes effect at one core edge after the edge that took
the last of its address and data and before the first edge with
``axi_bvalid`` high for it.

Bounds are counted as latencies are (see `Latency and throughput`_), so a
bound of N cycles after edge E means that the flop is loaded by edge E + N. A
return counts from the edge at which it is on ``retP``.

================================================ ====== ==================================
Event                                            Pin    Bound
================================================ ====== ==================================
Fault return of a record, with IRQ_ENABLE set    high   8 cycles after the return
Retry return that set FAULT_RETRIED, with        high   8 cycles after the return
RETRY_IRQ_ENABLE set
Write to ``CONTROL`` that sets an enable whose   high   8 cycles after the write takes
other condition holds                                   effect
Pop that empties the buffer, or write that       low    4 cycles after it takes effect
clears IRQ_ENABLE
Clearing write to ``STATUS``, or write that      low    4 cycles after it takes effect
clears RETRY_IRQ_ENABLE
================================================ ====== ==================================

A fall happens only when the other term does not hold the pin. The
register-port reset holds the pin low while it lasts and keeps both enables
and FAULT_RETRIED (see `Resets`_).

Software that must account for every fault works as follows:

* It sets IRQ_ENABLE and RETRY_IRQ_ENABLE.
* When ``irq_fault`` rises, it reads ``STATUS``.
* It reads and pops the records until the fault count is 0.
* When bit 3 was set, it writes 1 to that bit and then reads the records
  again, because a retried fault that its client replayed can have been
  recorded in the meantime.

The pin falls after the last step unless a new record or retry has come,
in which case it stays high and the steps start again.

Performance counters
~~~~~~~~~~~~~~~~~~~~

The four counters are 32 bits wide and wrap. ``COUNT_L2_LOOKUPS`` counts
second-level lookups made for misses, not sweep reads. A miss that passes the
pipeline during a sweep counts once, at its lookup after the sweep.

``COUNT_WALKS`` counts walks started, plus every repeat of a walk from the
context entry, which follows when a walk through cached levels reads an entry
that is not present or reaches a leaf that would fault. It does not count the
re-read after a lost compare-and-swap. Several walks started or repeated in
one cycle all count.

``COUNT_WALKERS_BUSY`` counts core cycles in which all eight walkers hold a
walk. ``COUNT_CYCLES`` counts every core edge from edge B + 2 of a core reset,
and from the edge after the one at which ``COUNT_CLEAR`` clears the counters.
The bench reads them at the end of the power-virus run to show its activity.

Revisions
~~~~~~~~~

``VERSION`` gives the revision of the register interface.

============ =========== ==================================================
``VERSION``  Releases    Difference
============ =========== ==================================================
0x00010000   1.0, 1.1    ``STATUS[3]`` reads 0, and a write to ``STATUS``
                         does nothing
0x00010001   1.2, 1.3    ``STATUS[3]`` is FAULT_RETRIED
0x00010003   1.4 to 2.2  ``CONTROL[1]`` is RETRY_IRQ_ENABLE, which adds
                         FAULT_RETRIED to ``irq_fault``
0x00010004   2.3         A micro-TLB does not write a fill for an
                         address that it already maps with the same page
                         size, W, U and D (see `Capacity`_), so a streamed
                         page hits after its first fill. ``INV_COMMAND``
                         with ``wstrb[0]`` clear does nothing and is
                         answered like any other write. ``COUNT_WALKS``
                         also counts repeats from the context entry, and
                         every walk started or repeated in one cycle. After
                         a register-port reset that dropped a command's
                         response, other writes no longer wait for that
                         invalidation, and only a new command that acts
                         waits for it.
0x00010005   2.4         A write or read with a part taken at the first
                         ``axi_clk`` edge after the core's internal reset
                         asserts is answered with SLVERR and has no
                         effect, also when that edge is the only
                         ``axi_clk`` edge inside the core reset and the
                         write's other part is taken after release (see
                         `Core reset alone`_).
============ =========== ==================================================

Revision 1.2 (0x00010001) changes nothing else. ``irq_fault``, the fault
records, the counters, the other registers and every pin are as in
0x00010000. Before revision 1.3 (0x00010003), ``CONTROL[1]`` reads 0 and
ignores writes.

Revision 1.3 changes nothing else either. The pins, the fault records, the
counters and the other registers stay as they were. The ordering rules and
their Murphi models stay as well, because the change adds no ordering between
requests, and the models cover the ordering of requests, not register
interrupts.

Revision 1.3 reads 0x00010003 rather than 0x00010002, because then only bit 1
of ``VERSION`` changes. Bit 1 of the read data already changes for
``CONTROL[1]``, while 0x00010002 would also change bit 0, whose read path the
revision otherwise leaves alone.

Revision 1.4 (0x00010004) changes nothing else at the pins or in the
registers, and neither does revision 1.5 (0x00010005).

Invalidation
------------

Software writes ``INV_ASID`` and ``INV_VA_*`` as needed and then the command to
``INV_COMMAND``:

* Command 1 drops all entries.
* Command 2 drops the entries of ``INV_ASID``.
* Command 3 drops the entries of ``INV_ASID`` that map the 4 KB page at
  ``INV_VA``, including every piece held for a 2 MB page that contains it,
  and the page-walk cache entries of that ASID.

Commands 2 and 3 keep every second-level and page-walk cache entry that they
do not name.

Each command clears all four micro-TLBs whole. The command takes effect at one
core edge, called T below. From T the slice does the following:

* The micro-TLBs are empty, and second-level lookups and new walks wait until
  the sweeps of the second-level TLB and the page-walk cache have ended.
* A lookup or walk that started before T fills nothing. A walk that started
  before T presents no new memory request after T. A request that it handed
  to the memory port before T still goes out (it may be presented after T
  while ``mem_req_ready`` is low) and counts as outstanding. The walk waits
  for its outstanding response, drops it, and answers the requests still
  waiting on it with a retry return.
* A request taken after T never uses a walk that started before T.

The write response of a command that acts (see `Transfers`_) is given only
when all of the following hold, and this response is the completion that
software waits for:

* T has passed and both sweeps have ended.
* Every walk started before T has ended, including its outstanding memory
  response.
* Every translation and return that came from a micro-TLB hit, a second-level
  lookup or a walk made before T has left the slice at its pins.

The response can therefore wait on ``xltP_ready`` and on the L2's responses.
``STATUS[0]`` is set from the time the command is taken until then. A command
written while an earlier one is still in progress starts after that one has
completed. The sweep after a core reset counts as such an earlier command.

Without traffic, the write response of command 1 is loaded 264 cycles after
the edge that took the last of the command's address and data, and that of
commands 2 and 3 776 cycles after it. After a core reset ``STATUS[0]`` clears
by edge B + 270.

For verification the outcome is:

* A request taken before the write response may be answered from the page
  tables as they were before the command or as they are after it, or with a
  retry.
* A request taken after the write response is answered only from page-table
  entries read after T.
* After the write response the memory port issues no request on behalf of a
  walk started before T, so software may reuse the memory of freed tables.

Resets
------

Each reset pin goes through a two-flop synchronizer in its own domain, for
assertion as well as release, so the internal reset asserts and releases at a
clock edge of its domain. In ``test_mode`` the synchronizers are bypassed.

Timing of a reset, counted in edges of its own clock (core edges for
``rst_n``, ``axi_clk`` edges for ``rst_axi_n``):

* Let A be the first edge that samples the pin low. The internal reset asserts
  just after edge A + 1. A handshake that was offered before edge A + 1
  completes normally at A or A + 1, and the gated outputs are low from just
  after A + 1. From edge A + 2 nothing is taken on a port whose logic is in
  reset, with one exception: in a core reset alone the register port's
  handshake flops, which are in the register-port domain, may still take a
  transfer at the first ``axi_clk`` edge after the core's internal reset
  asserts (A + 2 or A + 3), and answer it with SLVERR without effect (see
  `Core reset alone`_).
* Let B be the first edge that samples the pin high again. The internal reset
  releases just after edge B + 1, and B + 2 is the first edge at which the
  logic runs.
* The pin must stay low for at least 3 edges of its clock, with the clock
  running.

Core reset alone
~~~~~~~~~~~~~~~~

While the core is in reset, ``reqP_ready``, ``retP_valid``, ``xltP_valid``,
``mem_req_valid`` and ``mem_rsp_ready`` are low.

The register port's handshake flops are on ``axi_clk``. ``awready``,
``wready`` and ``arready`` are low from the first ``axi_clk`` edge after the
core's internal reset asserts until the first ``axi_clk`` edge after it
releases. A transfer taken at that first edge, or open when the core reset
came, is answered with SLVERR. The readies are driven by ``axi_clk`` flops
that see the core reset, not gated by it after the flop, because a core flop
that gated an ``axi_clk`` output directly would leave about 80 ps of the
register port's output budget.

The core reset clears the micro-TLBs, the walkers, the miss queue, the fault
buffer and all registers. Requests in flight are dropped without an answer.
A register transfer of which any part was taken before the core reset, and
whose response has not yet been presented, is answered with SLVERR (``rdata``
0), possibly while the core is still in reset. Its effect is lost with the
reset. A response already presented keeps its value, and one loaded at edge
A + 2 may be OKAY or SLVERR. An ``INV_COMMAND`` waiting for completion is
answered with SLVERR. ``irq_fault`` falls, because both enables, the fault
count and FAULT_RETRIED are cleared.

The L2 is not reset with one slice, so the walkers' memory IDs are protected
across a core reset:

* Eight outstanding flags, one per ID, are kept through a core reset alone.
  A request taken at edge A or A + 1 sets its flag like any other.
* After release, a response whose ID is flagged is taken and dropped, and the
  flag clears. A walker whose ID is flagged does not issue a request until the
  flag clears.
* The flags clear only at an edge at which both internal resets are asserted.

On release the slice starts an invalidate-all sweep, because the valid bits of
the second-level TLB and the page-walk cache are held in SRAM. ``reqP_ready``
stays low until the sweep has started and rises within 8 core edges after edge
B. A request taken then misses in the empty micro-TLB, waits until the sweep
has ended (see `Invalidation`_ for its length), and is walked. No translation
after a core reset comes from an entry held before it. ``STATUS[0]`` is set
during this sweep.

Register-port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

The register-port reset clears only the AXI4-Lite handshake state and the
``irq_fault`` flop. While it is asserted, the five ready and valid outputs of
the register port and ``irq_fault`` are low.

* Translation, walks and invalidations go on without a gap, and the registers
  keep their values, among them both enables of ``CONTROL`` and
  FAULT_RETRIED.
* Register transfers in progress are dropped without a response, since an
  AXI4-Lite master shares this reset. A write whose address and data had both
  been taken is still performed, so an invalidation that was started goes on
  to completion and a ``FAULT_POP`` still removes its record. A write with only
  one of the two taken is discarded.
* When the reset dropped the response of an ``INV_COMMAND``, ``STATUS[0]``
  stays set until that invalidation has completed. Other writes are answered
  meanwhile as under `Transfers`_, and a new ``INV_COMMAND`` that acts waits
  for the earlier one as under `Invalidation`_.
* After release the port takes transfers again within 4 ``axi_clk`` cycles,
  and ``irq_fault`` shows both of its terms again within 2.

Both resets together
~~~~~~~~~~~~~~~~~~~~

Both resets together do all of the above and also clear the ID flags. They
are applied only at power-on or with the L2 side idle (``integration.rst``),
because once the flags are clear a response that the L2 still owes would be
taken by a new walk with the same ID.

The flags clear at every core edge E at which both internal resets are
asserted, that is, where ``rst_n`` was sampled low at core edge E - 2 and
``rst_axi_n`` at the earlier of the last two ``axi_clk`` edges before E. The
register-port reset therefore follows its pin one or two core cycles later
than the core reset does, depending on the phase of ``clk_axi_en``. When
``rst_axi_n`` falls with or after ``rst_n`` and rises with or after it, as
when both pins move together, the flags clear only if the core edges that
sample both pins low include an ``axi_clk`` edge and the core edge after it:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Core edges that sample both pins low
     - First of them an ``axi_clk`` edge
     - First of them not an ``axi_clk`` edge
   * - 1
     - Flags kept
     - Flags kept
   * - 2
     - Flags cleared
     - Flags kept
   * - 3 or more
     - Flags cleared
     - Flags cleared

Other orders of the pins need fewer edges. The pins are asynchronous, so the
edge at either end of the overlap can go either way. The overlap that the
integration notes require covers this with margin.

With a shorter overlap the flags keep their values. A flag that was set stays
set, as after a core reset alone, and at power-on the flags keep whatever
values they came up with. A response for a flagged ID is still taken and
dropped, but with the L2 side idle none comes, so the walker with that ID
never issues a request again:

* A walk given to that walker never ends, and the requests that wait on it get
  no answer.
* An invalidation ends such a walk at its edge T and answers its requests with
  a retry, but the walker then takes the next walk and waits again.
* With all eight flags set, as when every walker was waiting on the L2 at the
  reset, no walk ends.

Only both resets with a long enough overlap clear the flags again.

Where requests meet
-------------------

The table gives the outcome wherever requests can meet on one address or
resource. Where it says that the order is free, the bench accepts either
outcome.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two ports, or two requests of one port, miss on the same page
       (same ASID and VA[47:12]) in one epoch
     - Both are answered from one walk, as the rows below describe. A miss
       joins a walk that is in progress or that starts at the same edge, so
       two walks of one page are not in progress together within an epoch.
       Which port is answered first is free.
   * - Two misses of different ports reach the second-level TLB at the same
       edge
     - One is looked up per cycle, chosen round-robin. The order is free.
   * - A micro-TLB hit and a fill of the same entry
     - A request whose compare ran before the fill's write edge leaves with
       the old entry, and one that compares after it with the new one. A
       request whose compare runs in the cycle that ends at the write edge
       does not hit the entry being written. It becomes a miss and is
       answered by the second-level TLB or a walk (9 edges or more, and
       ``COUNT_L2_LOOKUPS`` counts it). A fill that is not written (see
       `Capacity`_) changes no entry, and a request that compares in any of
       these cycles hits the held entry.
   * - A 2 MB fill over 4 KB entries of the same region, or a 4 KB fill over
       a 2 MB entry
     - The fill clears all entries of the same ASID that overlaps the new one,
       whatever its size, and writes the new entry into a place that no
       request in flight has selected. No micro-TLB holds two valid entries
       that match one address, so a PA is never a mixture of two entries.
   * - A second-level fill and a lookup of the same set
     - The lookup sees the set before or after the fill. The order is free. A
       fill replaces a way that holds the same page, so no set holds a page
       twice.
   * - An invalidation against hits, lookups, walks and merged waiters
     - As given under `Invalidation`_. A fill and the micro-TLB clear at the
       same edge leave the micro-TLB empty.
   * - A fault that finds the fault buffer full (64 records)
     - Retry return, no record. A pop frees its place at a core edge between
       the ``FAULT_POP`` write being taken and its response, so a fault in that
       window may be recorded or retried. While the buffer is full, a fault
       may be retried ahead of older requests of its port that are still
       unresolved. Records are always written in per-port arrival order.
       Each such retry sets ``STATUS[3]``.
   * - A fault retried because the fault buffer is full, and a write that
       clears ``STATUS[3]``
     - The set, the clear and the sample of a ``STATUS`` read each take
       effect at one core edge inside a window, after the first and before
       the second of these edges:

       * a set, after the edge that took the request and before the first
         edge with its retry return on ``retP``
       * a clear, after the edge that took the last of the write's address
         and data and before the first edge with ``axi_bvalid`` high for it
       * the sample of a ``STATUS`` read, after the edge that took its
         address and before the first edge with ``axi_rvalid`` high for it

       Two of them take effect in window order when one window ends at or
       before the edge that starts the other, and in either order when the
       windows overlap. A retry whose return was on ``retP`` at or before the
       edge that took the clearing write is therefore cleared by it, and one
       whose request was taken at or after the clearing write's first edge
       with ``axi_bvalid`` high leaves the bit set.

       A set and a clear that take effect at the same edge leave the bit set.
       With RETRY_IRQ_ENABLE set, ``irq_fault`` follows the bit that results,
       within the bounds under `Fault interrupt`_.
   * - A fault retried because the fault buffer is full, and a write to
       ``CONTROL``
     - Each takes effect at one core edge inside its window, the set as in
       the row above and the write as under `Fault interrupt`_. Neither
       changes the other, also when both take effect at the same edge, so the
       write takes effect and the bit is set. ``irq_fault`` then follows the
       new enables and the set bit. With RETRY_IRQ_ENABLE written as 1 it is high no later than 8
       core cycles after the later of the retry return and the edge at which
       the write takes effect. With it written as 0 it is low within 4 core
       cycles after the write takes effect, unless IRQ_ENABLE and a record
       hold it.
   * - A second-level miss that finds the miss queue full (32 entries)
     - Retry return. Retry is decided only after the second-level lookup, so a
       second-level hit is never retried. During a sweep, misses enter the
       miss queue without a lookup, and when it is full they wait in the port,
       which may lower ``reqP_ready``. A miss is also retried when its port's
       oldest unresolved miss and the 31 after it hold numbers. Numbers are
       freed from the oldest, one a cycle, from the edge after the miss that
       holds one is resolved. The numbers keep the per-port fault order and
       are 6 bits wide, so they must not wrap past the oldest.
   * - A compare-and-swap that loses
     - The walker reads the entry again and checks it afresh (see
       `Walk rules`_). The request is translated or faults from the new value.
   * - A read and a write merged on one walk of a clean page
     - One compare-and-swap sets A and D when the write passes W and U, and
       both are translated. When the write fails W or U, the swap sets A only
       and the read is translated. The write then faults if it started the
       walk, or gets a new walk if it joined, and faults there.
   * - A write that joins after the compare-and-swap was issued without D
     - It fails the dirty check when the walk ends, keeps its place in the
       miss queue and its age, and gets a new walk, which sets D.
   * - A joined request that needs another walk, while a younger request of
       its port has already faulted
     - The younger fault keeps waiting, because the joined request keeps its
       age. Records stay in the order in which the port's requests were taken.
   * - A walk from a cached upper entry whose W or U software has since set,
       with no invalidation
     - The walk from the cache would fault, so it is repeated from the context
       entry. The fresh walk succeeds and the request is translated on its
       first replay.
   * - A core reset alone, or a register-port reset alone, in mid-traffic
     - As given under `Resets`_. A request offered in the first cycle after
       release is taken once ``reqP_ready`` rises and is answered from fresh
       page-table reads.

Bench figures
-------------

``micro_tlb_hit_cycles`` and ``l2_hit_cycles`` are the latencies measured as
defined under `Latency and throughput`_, without contention.

``translations_per_ns`` is measured by ``+test=workload`` in an all-hit phase
with all ``xltP_ready`` high, each port offering a request in each cycle,
and a working set of at most 12 pages a port that is held whole (see
`Capacity`_):

* The warm-up ends 200 core cycles after the first translation of the phase is
  taken.
* The window is the next 2,000 core cycles, and it starts and ends on core
  edges.
* The figure is the number of translations taken at edges inside the window
  (the starting edge excluded, the ending edge included), divided by the
  window's length in ns.

With no lost cycle this gives 8,000 / 2,352 ns = 3.401 translations per ns,
and the specification's goal of 3.4 allows three lost translations in the
window. In the 1 GHz grade the window is 2,000 ns and the figure 4.000, and
the grade's goal of 4.0 allows none.

Large-TLB derivative
--------------------

The large-TLB derivative (configuration ``spindletree_mmu_large_tlb``, first
released in 2.2 on revision 1.3) is the slice of this specification with a
second-level TLB of twice the reach. Every pin, clock, mode, port budget,
latency, throughput and register of this specification is unchanged,
``VERSION`` included: software sees no difference but capacity. Its memory
list departs from the one under `Capacity`_ and from the specification's
twelve macros: it has sixteen macros, eight of them 256x128 for a
second-level TLB of 2,048 translations, against four for 1,024.

Second-level TLB
~~~~~~~~~~~~~~~~

* 2,048 translations in 512 sets of 4 ways, indexed by VA[20:12]. VA[20] is
  the bank, VA[19:12] the set within the bank, and the tag is VA[47:21] with
  the ASID. Each bank is four ways of one 256x128 macro.
* A 2 MB page still takes one entry for each 4 KB piece that was used, in the
  bank and set of that piece.
* A fill takes, in the bank of its page, the way that already holds the page,
  else an invalid way, else the rotating victim. A working set with no more
  than 4 pieces of one VA[20:12] therefore stays resident until an
  invalidation that names it, for example four pieces of one VA[19:12] with
  VA[20] clear and four with VA[20] set. A working set that the 1,024-entry
  TLB keeps resident (no more than 4 pieces of one VA[19:12]) has no more
  than 4 of one VA[20:12], so it stays resident here too.
* Two pages that differ only in VA[20] lie in different banks and keep their
  own translations.
* Latencies are unchanged: a second-level hit takes 9 core edges, the
  specification's limit.
* Invalidation commands keep their meaning, ordering and completion. Command 3
  drops the 4 KB entry of ``INV_VA`` in its bank, and every piece of a 2 MB
  entry that contains ``INV_VA``, in both banks. A sweep visits each of the 256
  set addresses once and reads and writes both banks at that address
  together, so every command and the sweep after a core reset take as long
  as given under `Invalidation`_.

Implementation (not visible at the pins):

* A lookup enables only its bank's four macros. The bank bit travels with the
  request through the unit's second and third stages, and a select per way in
  front of the way compare picks the bank's word in the same stage, so no
  edge is added.
* A fill reads and writes only its bank.
* No stage, stall or bypass changes, so the ordering rules and their Murphi
  models (see the ordering document) hold for the derivative as they stand.
