Ordering rules
==============

The ordering logic decides which cached translation or walk a request may use, when an invalidation is complete, and in what order faults reach software. This chapter gives the rules as they stand after model checking, the two Murphi models that check them, what the models found and the points that had to be decided on the way. The rules here replace the earlier wording wherever the two differ.

Rules
-----

Invalidation
   A command takes effect at one core edge, called T. At T every micro-TLB is cleared, the epoch bit flips and the sweeps of the second-level TLB and the page-walk cache start. Until the sweeps end, no walk starts, and a second-level lookup passes its pipeline without reading the SRAM and leaves its request in the miss queue, from which it is looked up again after the sweeps. A lookup or walk started before T answers only requests that arrived before T and fills nothing. A fill carries the epoch of the lookup or walk that produced it, taken when the lookup entered the SRAM address register or the walk started, and a port drops a fill whose epoch is not the current one. The clear at T wins over a fill at the same edge. A request accepted at edge T or later is translated only from page-table reads issued after T.

Completion
   The B response of ``INV_COMMAND`` is given only after T, after both sweeps have ended and after the drain. The drain waits until every walk of the old epoch is idle, including its outstanding memory response, and until every answer produced in the old epoch (translation, retry or fault return) has left the port output queues. Micro-TLB hits accepted before T count, since they sit in the same output queues. An old-epoch walk uses data only from reads issued before T. At its first step after T it issues no read and no compare-and-swap and answers its waiting requests with retry. The model leaves fault records out of the drain, and the RTL drains them too (see Decisions).

Walks and merge
   A miss to a page that a walker of the current epoch is walking joins that walk. The merge check also sees a walk started from the miss queue in the same cycle, and never joins a walk that answers in the same cycle. The walker sets in one compare-and-swap everything that its waiting requests need: A, and D if a waiting write passes W and U. A request that joins after the swap was issued is late. After the walk every waiter is checked with its own access type. A late write that finds D clear keeps its miss-queue entry and its age, and is looked up again from the replay slot. A walk follows only if that lookup misses.

Walk-cache repair
   A walk that started from a page-walk cache hit and would fault is repeated from the context table without cached entries, and the repeated walk replaces the cached entries. A fault is recorded only if that full walk fails too.

Fault order
   Fault records of one port enter the fault buffer in that port's arrival order. A faulted miss-queue entry is written only when no older entry of its port is unresolved, where age is the age of the miss-queue entry. A fault that then finds the fault buffer full returns ``ret<p>`` with retry set and writes no record. The RTL also lets a faulted entry leave as a retry ahead of older entries of its port while the fault buffer is full, because a retry writes no record and retries carry no order. The message model checks only the first form, in which a fault waits for its turn and then meets the full buffer.

Full resources
   A miss that misses the second-level TLB and finds the miss queue full returns ``ret<p>`` with retry set. A waiter joining a walk also takes a miss-queue entry.

Sweep admission
   A lookup admitted during a sweep reads nothing, so it must find a miss-queue entry and an order number when its result comes. Up to three lookups ahead of it (in the SRAM address register, the read stage and the compare stage) may take theirs first. During a sweep the arbiter therefore admits a port's miss only while at least four entries are free and the port's 6-bit order window holds at most 28 numbers, and otherwise the miss waits in the port's miss buffer. Replays already hold their entry and are admitted as before. A lookup that passed a sweep thus never finds the queue full, and retry always follows a second-level lookup.

Micro-TLB contents
   A fill clears the valid bit of every entry that overlaps the new one, whatever the page sizes. The new entry goes into an invalid entry (the cleared ones included) or else into the pseudo-LRU choice. The miss path registers the fill at edge F, the micro-TLB takes it into its own fill register at F + 1 unless its epoch is old or a clear comes at that edge, and writes the entry at F + 2 unless a clear comes then. At F + 2 the victim's bit is cleared in the hit vector that is registered at the same edge, so that request becomes a micro-TLB miss. No other hit vector needs protection, because a registered hit vector is read in the cycle after it is registered, before any later write. The hit mux reads entry contents without looking at the valid bit, and a clear touches only valid bits.

   A fill is dropped when a valid entry already holds its translation, that is when the entry overlaps the fill and has the same page size and the same W, U and D bits. The frame is not compared: a fill with another frame for a held address follows only a page-table change without an invalidation, after which either translation may be used. A 2 MB entry therefore holds the fill made for any 4 KB piece of its page. A dropped fill writes and clears no entry and masks no hit, so a request for that page in its compare keeps its hit. It still touches its victim in the pseudo-LRU, which is then the held entry or an invalid one, and a fill's touch wins over a hit's.

Second-level TLB
   The single SRAM port serves the sweep first, then the write of a walk's fill, then the read that starts a fill, then a lookup. A sweep starts only when no lookup or fill read is in the address register or the read stage and no fill is in progress. A fill reads the set, chooses its way from the read and writes two edges after the read. The write is dropped when the walk belongs to an older epoch or a sweep is under way. A fill replaces a way that already holds the same 4 KB page, so no set holds a page twice. A walker stays done until its fill has been written or dropped and its translated waiters have left the miss queue.

Micro-TLB fills
   The miss path sends one micro-TLB fill a cycle, to one port. A fill from a drained walk result wins, and a fill from a second-level hit in the same cycle is dropped.

Models
------

Both models are written for rumur and run at the smallest size at which requests collide: two ports, two walkers, two pages, a read and a write, and one invalidation. ``make model`` runs them, and ``make -C model`` does the same from the model folder (``BUILD`` names another output folder). Each model is generated with unpacked states, compiled with ``-O2 -mcx16`` and runs with four threads. A run fails on any property, on a state with no enabled rule, on a cover point that is never reached, and after 300 s. Idle fields are undefined so that they do not multiply the states.

The message model (``model/ordering_messages.m``) has one rule for every message a unit takes: a client request at its port, the second-level lookup and miss-queue allocation, a walk start from the queue, a memory response to a walker, a fault-buffer write, an answer leaving its port, and the software steps (unmap, permission upgrade, invalidate, sweep end, completion, fault pop). A response that the receiving walker does not expect in its present step stops the run. Page 0 starts writable and clean, page 1 read-only, and the upper-level entry shared by both pages read-only. Software may make the upper entry writable at any time, without an invalidation, and may unmap page 0 before the invalidation. Port 0 sends two requests in order and port 1 sends one read.

The pipeline model (``model/ordering_pipeline.m``) has a single rule, one core clock cycle, whose parameters are the inputs of that cycle: a request at each port, which walker gets its page-table data, and a software step (remap or invalidate). It reads the present state and writes the next one, register by register, at the edges of the RTL. A second-level hit takes 9 edges from the edge at which the port takes the request:

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - 0
     - input register
   * - 1
     - registered hit vector
   * - 2
     - check result, where a miss is known
   * - 3
     - port miss buffer (five entries)
   * - 4
     - SRAM address register, loaded with the arbiter's winner
   * - 5
     - SRAM read data
   * - 6
     - way compare and hit
   * - 7
     - miss-path response buffer and fill register
   * - 8
     - port response buffer and micro-TLB fill register
   * - 9
     - pin buffer (``xlt<p>_valid``), and the micro-TLB entry written

A walk result takes the same path from the miss queue. The walker is done at edge D, its waiters are checked at D + 1, the drain stage holds the first of them at D + 2, the response buffer and the fill register take it at D + 3, and its micro-TLB entry is written at D + 5. The second-level fill reads the set at D + 2 at the earliest and writes it at D + 4.

The model keeps these stalls and credits of the RTL:

- The request ready of a port is registered. It is high at the next edge only while the misses that may still reach the miss buffer (the buffer's entries, the misses in the result and check stages, the request in the input register and one more request taken at the coming edge) are fewer than its five entries.
- The arbiter admits one lookup a cycle, the replay slot ahead of the ports and the ports round robin. A lookup of a port needs a credit: at most one answer for that port may be on its way to the port's two-entry response buffer (in the buffer, the SRAM address register, the read stage, the compare stage or the drain stage), and with one on its way a waiting drain goes first. No lookup is admitted in a cycle that issues or writes a second-level fill.
- The drain takes the same credit and waits while a lookup of its port is in the read stage. A fetch from the miss queue takes the register-file read port ahead of a drain, at most every other cycle, and fetches the entries above the last one fetched first.
- During a sweep a lookup does not read the SRAM. Its request takes a miss-queue entry and is fetched into the replay slot once the sweep has ended. A pending entry waits in the start slot for a walker, and a sweep sends it back to replay.
- During a sweep a port's miss is admitted only while the free miss-queue entries outnumber the lookups in the address register, the read stage and the compare stage.

The last rule is the RTL's sweep admission at the model's size, derived the same way. Only a lookup result takes an entry, and the results that come before that of an admitted miss are those of the lookups already in the address register, the read stage and the compare stage, each taking at most one. The miss therefore finds an entry if the free entries outnumber those lookups. A replay there is counted too, as in the RTL, although it keeps its own entry. The RTL takes the worst case of three lookups and asks for four free entries of 32. With two entries that constant would keep every port miss out for the whole sweep, so the model counts the lookups that are in those stages. In any state it admits every miss that the RTL would admit. The model has no order numbers, so the window part of the rule is not checked.

The two pages lie in one 2 MB region, which is one set of two ways in the second-level TLB. The page table holds them as two 4 KB pages and software may remap them once to one 2 MB page, so the micro-TLBs see 2 MB entries over 4 KB entries and the reverse. Each micro-TLB has two entries and the miss queue two. The model starts either empty or with port 0 and the second-level TLB holding both pages clean. Requests 0 and 1 come from port 0 (any page, read or write) and request 2 from port 1 (a read). In the stream run described below, request 2 also comes from port 0 (any page, read or write) and port 1 sends nothing. A walk is one page-table read at a cycle chosen by the inputs, which fixes the result and issues the compare-and-swap, and the swap's answer in the next cycle.

The remap and the invalidation are checked in two runs of the model, because together they keep the liveness check running far past the time limit. ``make model`` makes both from ``model/ordering_pipeline.m``. One run leaves out the invalidation and the other the remap, and each drops the cover points that need the step it leaves out.

With two requests on port 0, no hit vector is registered at the write edge (F + 2) of a fill whose translation the selected entry already holds. A third run, the stream run, therefore sends all three requests from port 0 (``PORT0_REQUESTS`` set to 3). It keeps the remap and leaves out the invalidation. With the remap it reaches that edge with a held 4 KB entry and with a held 2 MB entry, and it takes 30 s. The clear at T empties every micro-TLB, so after T the same edge meets only entries filled after T. With the invalidation in place of the remap the stream run also passed, with 963,505 states in 134 s, which leaves less margin under the limit on a shared machine. The other two runs drop the stream run's cover points.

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
   * - A write never leaves with D clear in its entry or in memory, and a write missed by the swap is one that joined too late for it
     - yes
     - yes
   * - No fault from a cached upper entry where the full walk would translate
     - yes
     -
   * - The port miss buffer never overflows under the registered ready
     -
     - yes
   * - A port's response buffer takes at most one answer a cycle, and the miss queue never holds more requests than its entries
     -
     - yes
   * - A hit vector registered at the write edge of a fill keeps its hit when the selected entry holds the fill's translation
     -
     - stream run
   * - A lookup that passed a sweep without reading the SRAM never finds the miss queue full, so no retry comes without a second-level lookup
     -
     - yes
   * - Every request gets exactly one answer (assertion), every state can reach one in which all requests are answered (liveness), and no state is stuck
     - yes
     - yes

Cover points show that the hard cases are reached: a fault waiting for an older entry of its port, a write merged onto the walk of a read, a late write taking another walk, a swap mismatch, the fault buffer full, a repeated walk, an old walk answering retry, a request after completion translated (message model), and the miss queue full, a miss waiting behind another in the miss buffer, a lookup passing a sweep without a read, a port miss held back by the sweep admission, a late write looked up again, a 2 MB fill over a 4 KB entry and the reverse, a fill dropped because an entry holds its translation (2 MB pages included), a hit registered at the write edge of a fill that its entry holds (2 MB entries included, stream run), a hit turned into a miss at a fill, an old lookup answering after T, a micro-TLB fill and a second-level fill dropped for their epoch and a fill replacing the way of its page (pipeline model).

Results
-------

All four runs pass with the rules above. The figures come from one ``make model`` on the 15-core build machine, shared with other jobs, with four threads a run. Times are the verifier's own, and most of each is the liveness check. The whole command took 11 min 41 s, about a minute of it for each rumur and C compile.

.. list-table::
   :header-rows: 1

   * - run
     - bits a state
     - states
     - rules fired
     - time
   * - message
     - 274
     - 5,738,645
     - 17,262,341
     - 154 s
   * - pipeline, remap
     - 455
     - 317,974
     - 567,347
     - 44 s
   * - pipeline, invalidation
     - 455
     - 1,465,439
     - 2,172,157
     - 200 s
   * - pipeline, stream with remap
     - 455
     - 217,875
     - 391,034
     - 30 s

The sweep admission rule took the invalidation run from 1,506,803 to 1,465,439 states and left the other two unchanged. With the verifier's default packed states the invalidation run took 244 s and 264 s in two runs, close to its 300 s limit. Unpacked states cost memory that these models do not need (under 0.5 GB for the largest run) and brought it to 188 s, so the limit stays at 300 s and nothing of the model is cut:

.. list-table::
   :header-rows: 1

   * - invalidation run
     - packed states
     - unpacked states
   * - states
     - 1,465,439
     - 1,465,439
   * - time
     - 244 s, 264 s
     - 188 s

Before the sweep admission rule and with packed states, the pipeline model with both steps in one run explored its whole state space, over four million states, without an error or a missed cover point, but its liveness check still had 4,028,271 states to prove when it was stopped after 255 s. It is therefore not part of ``make model``.

``make -C model counterexamples`` rebuilds each model with the rules set back to the version that failed, and passes when each stops on its expected property. The constants at the top of each model name the rule versions.

Counterexamples
---------------

Seven counterexamples were found. Three are in the message model on the rules as first planned, one is in the pipeline model on the first micro-TLB fill rule, and one is in the pipeline model on the second fill rule, which already cleared overlapping entries. The sixth is in the pipeline model of the RTL as frozen, before the sweep admission rule. The seventh is in the stream run on the fill rule of revision 1.3, which wrote every fill. The traces are short: 6 to 21 steps in the message model and the first pipeline model, 17 and 25 cycles for the two fill-rule versions of the pipeline model as built, 10 cycles for the sweep case and 17 cycles for the held fill. Traces found with four threads can be a few cycles longer than these.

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

Retry without a lookup during a sweep (RTL as frozen)
   Port 0 and the second-level TLB hold both pages clean. Port 1 reads page A, and port 0 writes A at the next edge and reads A at the edge after, which is T. All three miss in the micro-TLBs, since port 1 holds nothing, the write finds D clear and the read comes after the clear. They reach the arbiter one after another during the sweep, so none reads the SRAM. The first two results take both miss-queue entries to be looked up again, and the third finds the queue full and is answered with retry. After an invalidate-all this gives the same translations as a lookup, since the swept set would miss, but after a command by ASID or by page a request whose page stays in the second-level TLB is retried where it should be translated. The RTL now admits a port's miss during a sweep only while the queue can take it (see Sweep admission), and the model checks that no lookup that passed a sweep finds the queue full. With the admission rule taken out of the model, the run stops on that property with this trace. The bench case ``sweep_full_queue_retry`` of the ``+test=invalidate`` run tests it at the pins.

Held fill masks the hit (revision 1.3, every fill written)
   The TLBs start empty. Port 0 reads page A, and three cycles later reads A again. The second read joins the walk of the first, both leave the drain in consecutive cycles, and two fills of the same translation reach port 0 one cycle apart. The first is written into an entry for A, and a third read of A is taken at that edge. The third read is in its compare at the edge at which the second fill is written. That fill overlaps the entry, takes it as its victim and masks its hit, so the read misses although the entry holds its translation. A fill is now dropped when an entry holds its translation (see Micro-TLB contents), and the stream run checks that such a read keeps its hit. The bench case ``streamed_page_settles`` of the ``+test=latency`` run tests it at the pins.

Decisions
---------

These points were open before the models ran or came up while writing them, and the models now check them as stated:

- The drain covers old-epoch walks, including an outstanding memory response, and every old-epoch answer already in a port output queue, micro-TLB hits included.
- The model lets a fault decided by an old walk before T enter the buffer after completion, since it always reflects a page-table read. The RTL is stricter: the fault return of such a fault is an old-epoch answer, so completion waits until it has left the port, and its record is written before the return.
- An old walk uses data from reads issued before T and answers retry at its first step after T.
- Walk-cache repair applies to every fault cause, not only to permission faults.
- A requeued late write keeps its miss-queue entry and age and is looked up again. It may join another walk of the current epoch.
- The micro-TLB writes a fill two edges after the miss path registers it, and that edge clears the victim's bit in the hit vector being registered. This was chosen over leaving the compare result out of the victim choice, because that would put the compare, the pseudo-LRU tree and the write enables of every entry into one cycle.
- A clear (at T or for an overlap) resets valid bits only. A hit vector registered at the clearing edge still reads the old contents, which is correct because that request arrived before the clear.
- A request accepted at edge T counts as after T. The clear at T wins over a fill.
- The epoch of a fill is taken when its lookup enters the SRAM address register or its walk starts, not when the fill arrives.
- The SRAM port serves the sweep, then a fill's write, then a fill's read, then a lookup. The merge check must not join a walk in the cycle in which its waiters are checked.
- The miss path sends one micro-TLB fill a cycle, and a walk's fill wins over a second-level hit's fill.

What the models leave out
-------------------------

- Only invalidate-all is modelled. The by-ASID and by-page commands take the same path (clear, epoch, sweep, drain) with a narrower selection, and one ASID is modelled.
- There is one invalidation, so the epoch bit never wraps, and the rule that a second command waits for the first one's drain is not checked.
- Privilege faults are not modelled. They take the same path as the read-only check.
- In the message model the context entry and levels 4 to 2 are one shared upper entry. A memory request and its response are one step, so the read happens at the response. The second-level lookup is one step. The miss queue never fills, because three requests meet three entries. The pipeline model covers the full miss queue with two entries.
- In the pipeline model there are no faults, since both pages are present and writable, so the fault buffer and the per-port numbering are left out. There is no walk cache, and a walk is a single table read followed by the swap's answer. The walk-cache sweep is taken to end with the second-level sweep, which writes its one set in one cycle.
- The pipeline model has ``xlt<p>_ready`` always high and leaves out the port's output queue, its response buffer and the pin buffer. With at most three requests a port, that response buffer holds two answers only when a hit has taken the pin buffer ahead of the first of them, and then no further answer of the port can come. It therefore takes every answer at once, so the miss-path response buffer empties every cycle and the output side can hold back no lookup. The output estimate counts at most the three requests and one request being taken, below the port's seven output credits, so the output credits never lower the request ready. An answer is checked where it is decided (hit mux, lookup result or drain stage).
- At this size a port's miss buffer holds at most two misses (three in the stream run), so the model checks the five-entry buffer and its ready rule but never sees the ready fall on the miss estimate.
- The merge onto a walk that the start slot starts in the same cycle is modelled but not reached. It needs a pending entry in the start slot and a lookup result of the same page in the cycle a walker frees, which takes more requests than two walkers and three requests allow, so the model does not check it.
- Only the stream run checks that a hit registered at the write edge of a fill stays a hit when its entry holds the fill's translation. That run leaves out the invalidation, so ``make model`` does not check a clear at T at that edge. Port 1 is idle in the stream run, so the arbitration between ports is checked only in the other two runs.
- The remap and the invalidation are checked in separate runs, so a remap across T is not checked.
- Completion is not modelled in the pipeline model, which checks the stronger rule that a request accepted at T or later uses only reads after T.
- Clients never send a request again after retry, because a resend is a new request.
- Resets are not modelled.

Counterexamples as bench tests
------------------------------

Each counterexample becomes a directed test of the top-level testbench. The first five names match the ``counterexamples`` targets, and ``streamed_page_settles`` is the test of the ``held_fill_masks_hit`` target.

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
   * - ``sweep_full_queue_retry``
     - Translate one page of ASID Y so that the second-level TLB holds it. Write ``INV_COMMAND`` with command 2 for another ASID X. From the first cycle after the write is taken and while ``STATUS[0]`` stays set, present a request of ASID Y every cycle on all four ports, each missing in the micro-TLB, until 48 have been taken or the write response comes, then two reads of the translated page on every port. Check that those reads are translated and never retried, that no miss is retried before the write response, and that a miss retried after it met a full queue. The RTL as frozen answered it with ``ret<p>_retry`` set, at the earliest 9 edges after it was taken.
   * - ``streamed_page_settles``
     - With the second-level TLB holding a page and the micro-TLB of port 0 empty, stream 64 reads of that page on port 0, one every 1, 2, 4 and 8 cycles. Check that no more second-level lookups are made than requests taken up to the first translation, and that every request taken after the answers to those requests have left hits at the micro-TLB hit latency.
