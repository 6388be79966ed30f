Surviving mutants at the RTL freeze
===================================

The sign-off's mutation check on the frozen RTL (commit ``07b38d3``) drew 30
mutants over all modules and 20 more in control logic. Eight of them passed all
twelve bench runs. The check passed on its bars (85% and 70%) and listed them
as follows in runs r06 and r07::

    PASS  mutants      2 of 2 items passed, 3264 s
            note: survivor 1 (all): rtl/mmu_miss_queue.sv:685: bit 0 of 'port[i]' inverted in 'port[i] == 2'(p)', ...
            note: survivor 15 (all): rtl/mmu_miss_arbiter.sv:40: bit 0 of '3'(buffer_count[p]) + ...' stuck at 0 in 'used == 3'd0', ...
            note: survivor 25 (all): bit 3 of a constant inverted in 'memwr_v2', in the logic of u_miss_path.u_miss_queue.tail ...
            note: survivor 30 (all): rtl/mmu_lru_tree.sv:58: '|(hit_touch & RIGHT)' stuck at 1, in the logic of u_port3.u_micro_tlb.u_lru.node
            note: survivor 90 (control): rtl/mmu_response_buffer.sv:58: 'push && !valid[0]' inverted ..., in the logic of u_miss_path.g_port[3].u_response_buffer.slot_epoch
            note: survivor 101 (control): rtl/mmu_port.sv:182: u_port1.lookup_valid inverted as the condition of 'if (lookup_valid) begin', in the logic of u_port1.check_epoch
            note: survivor 103 (control): rtl/mmu_miss_queue.sv:621: 'port[i] == 2'(p)' stuck at 1 in 'state[i] != FREE && port[i] == 2'(p)', in the logic of u_miss_path.u_miss_queue.head
            note: survivor 104 (control): rtl/mmu_walker.sv:307: the case match for 'CHECK: begin' stuck at 1, in the logic of u_miss_path.g_walker[7].u_walker.swap

Each mutant is one cell of the netlist, so it acts in one instance only. The
instance was found in the check's mutated netlist: survivor 1 reads entry 19
for port 0, survivor 15 is the credit of port 1, survivor 25 is the reset
value of port 3's tail number (8 instead of 0), survivor 30 is node 3 of port
3's tree (the node that splits entries 0 to 2 from 3 to 5 at 12 entries), and
survivor 103 is entry 18 in the head of port 1. Each change was applied by
hand to a copy of the RTL under ``build/``, with a parameter that limits it to
that instance, and all twelve runs were run on every copy.

Outcome
-------

====== ======= ================================ =============================================== =========================================================
Number Group   Module and line                  Change                                          Outcome
====== ======= ================================ =============================================== =========================================================
1      all     ``mmu_miss_queue.sv:685``        entry 19 counted for port 0 as if port 1        killed by ``walk_answer_within_hit_stream``, backpressure
15     all     ``mmu_miss_arbiter.sv:40``       port 1 drain credit ignores ``drain_wants``     killed by ``walk_answer_meets_lookup``, backpressure
25     all     ``mmu_miss_queue.sv:614``        ``tail[3]`` resets to 8                         equivalent
30     all     ``mmu_lru_tree.sv:58``           port 3, node 3 cleared without a touch          killed by ``stale_entries_replaced``, latency
90     control ``mmu_response_buffer.sv:58``    port 3, ``slot_epoch[0]`` load condition        killed by ``completion_after_held_translations_new_walk``,
                                                inverted                                        invalidate
101    control ``mmu_port.sv:182``              port 1, ``check_epoch`` loaded when no lookup   killed by ``completion_after_hit_on_deferred_fill``,
                                                                                                invalidate
103    control ``mmu_miss_queue.sv:621``        entry 18 counted in the head of port 1          killed by ``fault_order_per_port``, faults
104    control ``mmu_walker.sv:307``            walker 7 loads ``swap`` in every state          killed by ``late_write_on_last_walker``, merge
====== ======= ================================ =============================================== =========================================================

Survivor 1
----------

``drain_wants`` tells the arbiter that a port has an answer waiting, and it
only decides who takes the last free place of the port's two-place response
buffer (``mmu_miss_arbiter.sv:39`` and ``:40``). With the mutant, a port 0
answer in entry 19 is not seen, so at one place left a new port 0 lookup
always wins over it. While port 0 keeps second-level hits coming, the count of
places in use stays at one or two and the answer waits until the stream stops.
A port 1 answer in entry 19 holds back port 0's lookups instead, which costs
only cycles.

The new case parks 19 reads of port 2 on one walk whose leaf read is held, so
that the next miss takes entry 19 (the queue allocates the lowest free entry).
Port 0 then starts a walk with a 150-cycle leaf read and keeps four
second-level hits queued. The walk must be answered within 1,200 cycles.
Without the mutant it is answered 404 cycles after it is taken, with the
mutant it is still waiting at 1,200. The specification gives no bound for a
walk, so the bound stands for its rule that every request taken is answered,
under a stream that would otherwise never end.

The walk ends in a fault. The first version of the case walked a present
page, and the sign-off's mutant (run on its own netlist, with random start
values) passed it. That run was traced on the RTL copy: the walk's fill of
the second-level TLB stopped lookups for one cycle just before the answer was
ready, the count of places fell to zero and the answer left. A fault fills
nothing, and the case now fails on the RTL copy from zero and from random
start values (``+verilator+rand+reset+1`` and ``+2``).

Survivor 15
-----------

With bit 0 stuck at 0, ``used == 0`` also holds at one place in use, so port
1's answers take the last place without ``drain_wants``. That flag is
registered, so in the first cycle in which an answer is ready it is still low
and the lookup side owns the place. In that cycle the mutant grants both. With
port 1's translations held, three answers then go into two places, and the
buffer overwrites its second slot (``mmu_response_buffer.sv:46`` and ``:62``
to ``:65``).

The new case holds four and then five translations of port 1 and releases a
held walk of port 1 at offsets of -8 to 8 cycles from a second-level hit of
the same port. Every answer must come out once ``xlt1_ready`` rises. With the
mutant, five held and offset -1, the walk's translation is lost::

    ERROR cycle 18204: walk_answer_meets_lookup with 5 held and offset -1: 1 requests still unanswered after 2000 cycles
    cycle 18204: unanswered: port 1 tag ccd asid 0760 va 0a0040218080  read supervisor, taken at cycle 16067

Survivor 25
-----------

The constant is the reset value of ``tail[3]`` (``mmu_miss_queue.sv:614``),
which becomes 8 while ``head[3]`` still resets to 0. The change is not
visible at any pin, in any cycle.

The order numbers are used only through ``sequence_number[i] == head[p]``
(lines 347, 492 and 621), ``tail[p] - head[p] >= 32`` (line 606) and the
copy ``sequence_number[i] <= tail[p]`` at allocation (line 595). All of these
are unchanged when port 3's head, tail and the numbers of port 3's live
entries move together by a constant modulo 64. The mutant is therefore
compared with the design whose port 3 numbers are all 8 higher.

* After a core reset ``mmu_invalidate`` spends one cycle in START and then
  sweeps, and ``sweeping`` stays high until both sweeps end, at least 256
  cycles. While it is high no walk starts (lines 235, 236 and 260), no replay
  is fetched (line 401), and no entry becomes READY or FREE (lines 558 and
  562 need a replay lookup or a drain, and a drain needs a finished walk).
* In the mutant ``head[3]`` moves up by one in each of the first 8 cycles,
  because ``head[3] != tail[3]`` and no live entry of port 3 carries a number
  from 0 to 7. Numbers are handed out from 8 upward, at most one a cycle, so
  none wraps to 0 within 8 cycles. At the eighth edge ``head[3]`` is 8.
* In the design without the mutant ``head[3]`` stays at 0 over those cycles,
  because nothing is freed. Its tail and its numbers are those of the mutant
  less 8. From that edge on, the two designs stay 8 apart in port 3's
  numbers and equal in all else, because every update and every comparison
  is invariant under the shift.
* In the first 8 cycles the only readers that differ are ``window_full``,
  which stays false (``tail[3] - head[3]`` is at most 16), and the fault order
  checks, which act only on READY entries, of which there are none.

No output depends on the numbers other than through these readers, so every
output is equal in every cycle. Each core reset starts the same argument
again. All twelve runs also pass on the mutated copy.

Survivor 30
-----------

The stuck branch clears node 3 of port 3's tree in every cycle without a touch
on its left side. Below node 3 the tree then always points into entries 0 to
2, and entries 3 to 5 are never replaced once they are valid.

The new case empties the micro-TLBs with an invalidation, touches 18 pages on
each port, which fills any allowed size, and then 40 new pages once each.
Fills alone turn every node on the victim's path, so a tree of at most 18
entries (depth 5) has replaced every entry after 32 fills, whatever
``MICRO_TLB_ENTRIES`` is. None of the 18 pages may then hit. With the mutant,
port 3's pages 3, 4 and 5 hit in 4 edges.

Survivor 90
-----------

With the condition inverted, slot 0 of port 3's response buffer loads its
epoch in every cycle without a pop, except the one in which a push meets an
empty buffer. A held answer thus takes the epoch of the last answer drained
for any port. The epoch tells the invalidation which answers are older than T
(``old_held``, line 72), so an old answer can be counted as new once a walk of
the new epoch has been answered elsewhere. The existing held-answers case
never drained a new answer while old ones were held, so the overwrite wrote
the same old epoch.

The new case holds six second-level translations on each port in turn before
``INV_COMMAND``, walks a new page on the next port after the sweep, and then
releases the held translations one every 30 cycles. The write response must
not come while one of them is held. With the mutant it comes with two of port
3's translations still held.

Survivor 101
------------

With the condition inverted, port 1's ``check_epoch`` is loaded in the cycles
without a lookup and held during one. A request after an idle cycle therefore
carries the epoch of the port's previous request. The epoch only marks the
port's own hits for the invalidation's drain, so the mutant needs a hit whose
entry was filled in a newer epoch than the port's previous request.

The new case holds six translations of a port, lets one more miss wait behind
them, and writes ``INV_COMMAND``. The waiting miss is looked up after T, so
its fill belongs to the new epoch. After completion the port's next request
hits that entry and is held at the pins, and a second command must wait for
it. With the mutant the hit carries the old epoch, which the second command
makes current again, and the write response comes while it is held.

Survivor 103
------------

With the term stuck at 1, a live entry 18 of any port with the number that
``head[1]`` shows keeps ``head[1]`` from moving, so port 1's next fault waits
for another port's miss. The new case parks 24 reads of port 0 on one held
walk (entries 0 to 23) and then sends 70 faults of port 1 one after the
other, which takes port 1's numbers through every value. Each fault must come
back within 1,500 cycles while port 0 still waits. With the mutant, fault 22
does not.

Survivor 104
------------

With the case match stuck, walker 7 recomputes ``swap`` in every state from
the needs of the requests waiting on it. A write that joins during the
compare-and-swap then makes the walker take D as written when the swap
returns, although memory got A only. ``test_merge`` already had this late
write, but on walker 0. The new case holds seven walks first, so that the
read takes walker 7, and checks that the swap came from ID 7. With the
mutant the write is translated with D clear in memory and only one swap is
issued::

    ERROR cycle 24235: write translated with D clear in the leaf at 00200036008: port 3 tag 0e4 asid 0390 va 018200201720 write       user, taken at cycle 24150
    ERROR cycle 24352: late_write_on_last_walker: 1 swaps, expected 2

Bench runs
----------

Every new case checks the specification at the pins and the registers only.
With the mutants applied by hand, each in its own copy of the RTL, these runs
failed and all others passed:

======== =============== ==================== ================================================
Mutant   Runs before     Runs after           First error
======== =============== ==================== ================================================
1        12 pass         backpressure fails   walk of port 0 unanswered after 1200 cycles
15       12 pass         backpressure fails   1 request unanswered (5 held, offset -1)
25       12 pass         12 pass              (equivalent)
30       12 pass         latency fails        port 3 page 3 hit in 4 edges
90       12 pass         invalidate fails     completed with 2 translations of port 3 held
101      12 pass         invalidate fails     completed with a hit of port 1 held
103      12 pass         faults fails         fault 22 of port 1 waits
104      12 pass         merge fails          write translated with D clear
======== =============== ==================== ================================================

On the frozen RTL all twelve runs pass in Verilator, and the five runs with
new cases pass in the four-state simulator. Wall times:

============== ========== ================== ==================
Run            Sim. time  Verilator          Four-state
============== ========== ================== ==================
workload       4 us       0.13 s             not run
virus          15 us      0.38 s             not run
latency        19 us      0.33 s             1.53 s
faults         14 us      0.32 s             1.14 s
merge          29 us      0.95 s             1.90 s
invalidate     38 us      0.78 s             2.40 s
reset_core     13 us      0.16 s             not run
reset_axi      6 us       0.09 s             not run
backpressure   22 us      0.71 s             1.68 s
registers      3 us       0.07 s             not run
random 1       12 us      0.44 s             not run
random 2       16 us      0.41 s             not run
============== ========== ================== ==================

The new cases raise the simulated time of all runs from 155 us to 191 us, so
the netlist simulations of the sign-off grow by about a quarter. The longest
run, invalidate, takes 32,300 core cycles against the bench's watchdog of
60,000.

Sign-off check
--------------

The sign-off's bench and mutation checks were run alone
(``signoff run --only bench,mutants``) on the new bench, with the same draw,
which follows the unchanged RTL::

    PASS  bench        15 of 15 items passed, 57 s
    PASS  mutants      2 of 2 items passed, 468 s
            note: survivor 25 (all): bit 3 of a constant inverted in 'memwr_v2', in the logic of u_miss_path.u_miss_queue.tail (Yosys's $memwr_v2, pin DATA, bit 3 of 6)

======= ================= =================
Draw    Caught before     Caught after
======= ================= =================
all     26 of 30          29 of 30
control 16 of 20          20 of 20
======= ================= =================

The check runs its mutants on its own netlist from random start values, and
it names the run that failed first: backpressure for 1 and 15, latency for
30, invalidate for 90 and 101, faults for 103, and invalidate for 104, where
the RTL copy from zeros failed only in merge.

Not checked
-----------

* Survivor 25 stays a survivor of the check, which gives up on its proof. It
  rests on the argument above and on the twelve passing runs, and no formal
  tool was run on it.
* The bound of survivor 1's case is the bench's own, not a figure of the
  specification.
* Only the five runs with new cases were run in the four-state simulator.

In the whole release run r10, on the RTL of ``ce3624c`` with the same draw,
the check caught 29 of 30 and 20 of 20, with survivor 25 left as above.

Revision 1.2
------------

The ECO configuration (``signoff/spindletree_mmu_eco1.toml``) runs the same
check on the patched RTL with the patched bench. Its draw left survivor 25
alone, the reset value of port 3's tail number, argued equivalent above. No
mutant of either draw fell in the new logic (the ``STATUS[3]`` flop, its set
and clear terms, the read of bit 3 and ``VERSION``). That logic is covered by
the wrong RTL variants that the new bench cases were seen to fail on, listed
in ``runs/e02_eco_runs.rst``.
