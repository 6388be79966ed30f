Ordering rules
==============

The ordering logic decides which cached translation or walk a request may use, when an invalidation is complete, and in what order faults reach software. This chapter gives the rules as they stand after model checking, the two Murphi models that check them, what the models found and the points we had to decide on the way. The rules here replace the earlier wording wherever the two differ.

Rules
-----

Invalidation
   A command takes effect at one core edge, called T. At T every micro-TLB is cleared, the epoch bit flips and the sweeps of the second-level TLB and the page-walk cache start. Until the sweeps end, second-level lookups and new walks wait in the miss queue. A lookup or walk started before T answers only requests that arrived before T and fills nothing. A fill carries the epoch of the lookup or walk that produced it, taken when the lookup entered the SRAM address register or the walk started, and a port drops a fill whose epoch is not the current one. The clear at T wins over a fill at the same edge. A request accepted at edge T or later is translated only from page-table reads issued after T.

Completion
   The B response of ``INV_COMMAND`` is given only after T, after both sweeps have ended and after the drain. The drain waits until every walk of the old epoch is idle, including its outstanding memory response, and until every answer produced in the old epoch (translation, retry or fault return) has left the port output queues. Micro-TLB hits accepted before T count, since they sit in the same output queues. An old-epoch walk uses data only from reads issued before T. At its first step after T it issues no read and no compare-and-swap and answers its waiting requests with retry. The model leaves fault records out of the drain, and the RTL drains them too (see Decisions).

Walks and merge
   A miss to a page that a walker of the current epoch is walking joins that walk. The merge check also sees a walk started from the miss queue in the same cycle, and never joins a walk that answers in the same cycle. The walker sets in one compare-and-swap everything that its waiting requests need: A, and D if a waiting write passes W and U. A request that joins after the swap was issued is late. After the walk every waiter is checked with its own access type. A late write that finds D clear keeps its miss-queue entry and its age, and only a new walk is started for it.

Walk-cache repair
   A walk that started from a page-walk cache hit and would fault is repeated from the context table without cached entries, and the repeated walk replaces the cached entries. A fault is recorded only if that full walk fails too.

Fault order
   Fault records of one port enter the fault buffer in that port's arrival order. A faulted miss-queue entry is written only when no older entry of its port is unresolved, where age is the age of the miss-queue entry. A fault that then finds the fault buffer full returns ``ret<p>`` with retry set and writes no record. The RTL also lets a faulted entry leave as a retry ahead of older entries of its port while the fault buffer is full, because a retry writes no record and retries carry no order. The message model checks only the first form, in which a fault waits for its turn and then meets the full buffer.

Full resources
   A miss that misses the second-level TLB and finds the miss queue full returns ``ret<p>`` with retry set. A waiter joining a walk also takes a miss-queue entry.

Micro-TLB contents
   A fill clears the valid bit of every entry that overlaps the new one, whatever the page sizes. The new entry goes into an invalid entry (the cleared ones included) or else into the pseudo-LRU choice. The fill is written at the edge after the fill arrives. At that edge the victim's bit is cleared in the hit vector that is registered at the same edge, so that request becomes a micro-TLB miss. No other hit vector needs protection, because a registered hit vector is read in the cycle after it is registered, before any later write. The hit mux reads entry contents without looking at the valid bit, and a clear touches only valid bits.

Second-level TLB
   The single SRAM port serves the sweep first, then a walk's fill, then a lookup. A fill replaces a way that already holds the same 4 KB page, so no set holds a page twice. A port takes one fill per cycle. A fill from a finishing walk wins, and a fill from a second-level hit in the same cycle is dropped.

Models
------

Both models are written for rumur and run at the smallest size at which requests collide: two ports, two walkers, two pages, a read and a write, and one invalidation. ``make model`` runs both, and ``make -C model`` does the same from the model folder. Each model is compiled with ``-O2 -mcx16`` and runs with four threads. A run fails on any property, on a state with no enabled rule, on a cover point that is never reached, and after 300 s. Idle fields are undefined so that they do not multiply the states.

The message model (``model/ordering_messages.m``) has one rule for every message a unit takes: a client request at its port, the second-level lookup and miss-queue allocation, a walk start from the queue, a memory response to a walker, a fault-buffer write, an answer leaving its port, and the software steps (unmap, permission upgrade, invalidate, sweep end, completion, fault pop). A response that the receiving walker does not expect in its present step stops the run. Page 0 starts writable and clean, page 1 read-only, and the upper-level entry shared by both pages read-only. Software may make the upper entry writable at any time, without an invalidation, and may unmap page 0 before the invalidation. Port 0 sends two requests in order and port 1 sends one read.

The pipeline model (``model/ordering_pipeline.m``) has a single rule, one core clock cycle, whose parameters are the inputs of that cycle: a request at each port, which walkers get their page-table data, and a software step (remap or invalidate). It reads the present state and writes the next one, stage by stage:

- port: input register, compare (hit vector registered at edge 1), hit mux and D check at edge 2, two-entry miss buffer, fill register
- miss path: round-robin arbiter, SRAM address register, read and way compare, lookup result with merge, allocation or retry
- second-level TLB: one set of two ways that both pages index, the sweep, and the fill with the same-page rule
- walkers: start, one page-table read at a cycle chosen by the inputs, and the result, which answers the waiters and sends the fills

The two pages lie in one 2 MB region. The page table holds them as two 4 KB pages and software may remap them once to one 2 MB page, so the micro-TLBs see 2 MB entries over 4 KB entries and the reverse. Each micro-TLB has two entries. The model starts either empty or with port 0 and the second-level TLB holding both pages clean. Requests 0 and 1 come from port 0 (any page, read or write) and request 2 from port 1 (a read).

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - message model
     - pipeline model
   * - A request accepted after completion (message) or at T or later (pipeline) is answered only from page-table reads issued after T
     - yes
     - yes
   * - No translation of a page unmapped before the invalidation leaves after completion, and no old-epoch walk reaches memory after it
     - yes
     -
   * - No micro-TLB holds two valid entries that match one address
     -
     - yes
   * - The entry read by the hit mux is the one the compare selected
     -
     - yes
   * - No set holds a page twice, and no two walks of one epoch walk one page
     - walks only
     - yes
   * - After T no micro-TLB entry, and after the sweep no second-level entry, rests on a read before T
     - yes
     - yes
   * - Fault records of one port enter in arrival order
     - yes
     -
   * - A write never leaves with D clear in its entry or in memory
     - yes
     - yes
   * - No fault from a cached upper entry where the full walk would translate
     - yes
     -
   * - Every request gets exactly one answer (assertion), every state can reach one in which all requests are answered (liveness), and no state is stuck
     - yes
     - yes

Cover points show that the hard cases are reached: a fault waiting for an older entry of its port, a write merged onto the walk of a read, a late write taking another walk, a swap mismatch, the fault buffer full, a repeated walk, an old walk answering retry, a request after completion translated (message model), and the miss queue full, a merge onto a walk started in the same cycle, a 2 MB fill over a 4 KB entry and the reverse, a hit turned into a miss at a fill, an old lookup answering after T, a fill dropped for its epoch and a fill replacing the way of its page (pipeline model).

Results
-------

Both models pass with the rules above. Times are wall-clock on the 15-core build machine with four threads, and most of each run is the liveness check.

.. list-table::
   :header-rows: 1

   * - model
     - bits a state
     - states
     - rules fired
     - time
   * - message
     - 274
     - 5,738,645
     - 17,262,341
     - 130 s to 157 s
   * - pipeline
     - 306
     - 545,925
     - 1,339,333
     - 50 s to 55 s

``make -C model counterexamples`` rebuilds each model with the rules set back to the version that failed, and passes when each stops on its expected property. The constants at the top of each model name the rule versions.

Counterexamples
---------------

We met five counterexamples. Three are in the message model on the rules as first planned, one is in the pipeline model on the first micro-TLB fill rule, and one is in the pipeline model on the second fill rule, which already cleared overlapping entries. The traces are short (6 to 21 steps in our runs).

Completion at T (first rules)
   Port 0 writes page 1, misses and starts a walk, which issues its upper-entry read. Software writes the invalidation, and the response is given right after T as the first rules allowed. The walk's read then reaches the L2 after the response, when software may already have reused the table page. With that assertion taken out, the same rules also let a translation of page 0, made before the unmap and still in port 1's output queue, leave after completion. This is why the response now waits for the drain, and why an old walk issues nothing after T.

Fault from a cached upper entry (first rules)
   Port 0 reads page 1, and its walk fills the walk cache with the upper entry while it is still read-only. Port 0 then writes page 0. Its walk starts from the cached entry and reads the leaf, software makes the upper entry writable, and the walk records a write to read-only although a full walk would translate. Walks that start from the walk cache are now repeated in full before they may fault.

Requeued waiter loses its age (first rules)
   Port 1 reads page 0 and starts a walk whose swap sets only A. Port 0 writes page 0 and joins after the swap was issued, then sends a second request. The first rules sent a late write back as a new miss, so it became younger than the second request. Software unmaps page 0, both port 0 requests fault not present, and the second request's record enters first. A requeued waiter now keeps its entry and age.

2 MB fill keeps a 4 KB entry (first fill rule, a fill replaces the entry it matches)
   Port 0 writes page A and its micro-TLB takes the 4 KB entry. Software remaps both pages to one 2 MB page. Port 0 reads page B, whose walk returns the 2 MB leaf, and the 2 MB fill replaces nothing because no entry matches it exactly. The 4 KB entry of A and the 2 MB entry now both match A. Fills now clear every overlapping entry.

Victim taken from the compare in flight (second fill rule, the victim leaves out the registered hit vectors)
   Port 0 holds clean entries for A and B. A write to A fails the D check in both TLBs and walks, and the walk sets D. The fill of A arrives at port 0 in the cycle in which a read of A is in its compare. The victim is A's old entry, which the fill also clears, and no registered hit vector holds it, because the hit vector that selects it is registered at the same edge as the write. The hit mux then reads the new entry. With two pages the wrong contents are only A's new D bit. With more pages the same timing gives a request another page's address, the case first found in review. The compare result itself is now masked at the write edge, as the micro-TLB rule above states.

Decisions
---------

These points were open before the models ran or came up while writing them, and the models now check them as stated:

- The drain covers old-epoch walks, including an outstanding memory response, and every old-epoch answer already in a port output queue, micro-TLB hits included.
- The model lets a fault decided by an old walk before T enter the buffer after completion, since it always reflects a page-table read. The RTL is stricter: the fault return of such a fault is an old-epoch answer, so completion waits until it has left the port, and its record is written before the return.
- An old walk uses data from reads issued before T and answers retry at its first step after T.
- Walk-cache repair applies to every fault cause, not only to permission faults.
- A requeued late write keeps its miss-queue entry and age. It may join another walk of the current epoch.
- The fill is written at the edge after it arrives, and that edge clears the victim's bit in the hit vector being registered. We chose this over leaving the compare result out of the victim choice, because that would put the compare, the pseudo-LRU tree and the write enables of every entry into one cycle.
- A clear (at T or for an overlap) resets valid bits only. A hit vector registered at the clearing edge still reads the old contents, which is correct because that request arrived before the clear.
- A request accepted at edge T counts as after T. The clear at T wins over a fill.
- The epoch of a fill is taken when its lookup enters the SRAM address register or its walk starts, not when the fill arrives.
- The SRAM port serves the sweep, then a walk's fill, then a lookup. A finishing walk of the current epoch waits for its fill slot, and the merge check must not join a walk in its answering cycle.
- A port takes one fill per cycle, and a walk's fill wins over a second-level hit's fill.

What the models leave out
-------------------------

- Only invalidate-all is modelled. The by-ASID and by-page commands take the same path (clear, epoch, sweep, drain) with a narrower selection, and one ASID is modelled.
- There is one invalidation, so the epoch bit never wraps, and the rule that a second command waits for the first one's drain is not checked.
- Privilege faults are not modelled. They take the same path as the read-only check.
- In the message model the context entry and levels 4 to 2 are one shared upper entry. A memory request and its response are one step, so the read happens at the response. The second-level lookup is one step. The miss queue never fills, because three requests meet three entries. The pipeline model covers the full miss queue with two entries.
- In the pipeline model there are no faults, since both pages are present and writable. There is no walk cache, and a walk is a single table read that also sets A and D. The output queues, back-pressure on ``xlt<p>_ready`` and edges 5 to 7 of the second-level path are left out, so a result leaves at the edge at which it is known. The way compare is in the read stage. The queue starts walks lowest request first, not oldest first. Completion is not modelled there, and the pipeline model checks the stronger rule that a request accepted at T or later uses only reads after T.
- Clients never send a request again after retry, because a resend is a new request.
- Resets are not modelled.

Counterexamples as bench tests
------------------------------

Each counterexample becomes a directed test of the top-level testbench. The names match the ``counterexamples`` targets.

.. list-table::
   :header-rows: 1

   * - test
     - stimulus
   * - ``completion_at_t``
     - With a walk holding a memory request unanswered, unmap its page, write ``INV_COMMAND`` and hold that memory response back. Check that ``axi_bvalid`` stays low until the response has returned and the walk's requests have left with retry, and that no memory request of that walk follows T.
   * - ``fault_from_cached_upper``
     - Read a page so that the walk cache holds a read-only upper entry, make that entry writable in memory without an invalidation, then write another page below it. Check that the write is translated and no fault is recorded.
   * - ``requeued_waiter_loses_age``
     - On port 1 read a clean page, and on port 0 write the same page just after the walk's compare-and-swap is issued and then send a second request. Unmap the page before the second walk, and check that the two fault records of port 0 enter in arrival order.
   * - ``large_fill_keeps_small_entry``
     - Fill a micro-TLB with a 4 KB page, remap its 2 MB region as one 2 MB page, then access the other half of the region. Check with an assertion on the micro-TLB that no address matches two valid entries, and that the first page translates to the 2 MB mapping.
   * - ``victim_skips_registered_hit``
     - With the micro-TLB full of clean entries, write one page so that its fill arrives while a read of a page held in the victim entry is in its compare. Sweep the read's arrival cycle over the fill arrival and check every translated address.
