Design review
=============

The plan was reviewed before design work began, by readers who had only the
requirements and the plan. Each finding below was worked through as a concrete
case and then fixed in the plan, except DR-8. A second reading later found
R2-1 to R2-5. All five held for the plan as written, and each is fixed by a
rule that now stands in the specification (``interface.rst`` and
``plan.rst``).

Tests are named as bench runs (``+test=NAME``). The ordering rules are also
model-checked with Murphi by ``make model``, in a message model and a
cycle-level model of the micro-TLB and second-level pipelines.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 30 22

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - critical
     - With ``xlt0_ready`` registered at the pin, a fall of ready is seen one
       cycle late. One translation is popped but not taken (lost) and a later
       one is sent twice. The same holds for ``mem_req_ready``,
       ``axi_bready`` and ``axi_rready``.
     - Ready inputs of output channels drive the advance of a two-entry
       output buffer beside the pins directly. Only data and valid inputs are
       registered first.
     - ``backpressure``: random ready on every output channel, each tag
       delivered exactly once
   * - DR-2
     - critical
     - After a core reset the ports reopen while the second-level TLB and
       page-walk cache still hold valid bits in SRAM. A request in the first
       cycle hits a stale entry and leaves with an old PA.
     - Leaving core reset starts an invalidate-all sweep. Lookups and walks
       wait in the miss queue until it ends.
     - ``reset_core`` with a preloaded entry and an access in the first cycle
       after release. Gate-level runs from random SRAM contents.
   * - DR-3
     - critical
     - A core reset with walks outstanding leaves the L2 running. After
       release walker 0 reissues ID 0 and takes the old response as its new
       context entry.
     - Eight per-ID outstanding flags survive a core reset alone. Late
       responses are taken and dropped, and a walker waits while its ID is
       flagged.
     - ``reset_core`` with every walker outstanding and responses returned
       after release
   * - DR-4
     - serious
     - A reset pin falls shortly before an edge while a handshake is offered.
       The transfer completes into logic that is already in reset, and an AXI
       ready flop on ``axi_clk`` sees the core reset up to one ``axi_clk``
       period late.
     - Each boundary ready and valid output is gated by the reset of the
       logic behind it. The register port's readies come from ``axi_clk``
       flops that see the core reset, so they fall at the first
       ``axi_clk`` edge after it asserts. See R2-2 for the timing of that
       gate.
     - ``reset_core`` and ``reset_axi``, asserting each reset at several
       phases of an active handshake
   * - DR-5
     - serious
     - ``clk_axi_en`` registered at its pin moves ``axi_clk`` one core cycle
       after the master's clock, leaving 116 ps for outputs where the timing
       constraints assume 1,292 ps. A reset enable flop would also stop
       ``axi_clk`` in a core reset.
     - The enable goes straight to the clock gate, is neither registered nor
       reset, and sits north beside the register port. The specification
       states the core edge on which ``axi_clk`` rises.
     - ``registers``: the bench models the clock controller and the master's
       425 MHz clock and checks each handshake against the master's edges.
       ``reset_core`` with register traffic.
   * - DR-6
     - critical
     - With utilization counted over standard cells only, the outline is
       133 x 173 um. The north half of 86 um cannot hold 84 um macros with
       halos, taps and the miss-queue register files.
     - Utilization counts cells and macros over the core, and the core is
       sized from the expected placed area. This gives about 155 x 202 um,
       a macro region of about 100 um and port bands of about 25 um.
     - First floorplan and placement run. CI floorplan check.
   * - DR-7
     - high
     - 61 mW over the small core is 2.7 W/mm\ :sup:`2` with each rail's bumps
       71 um apart. Scaled from a known grid, the drop is 2.2 to 4.3%
       before the sparse straps of the port bands are counted.
     - Larger outline (about 2 W/mm\ :sup:`2`, 20 bump sites), vertical M5
       and M7 straps at full pitch over the port bands, M8 and M9 sized from
       an IR run, and a drop budget split between mesh and lower layers.
     - IR run on the first placed grid. Sign-off IR check with the bump strap
       points as sources.
   * - DR-8
     - medium-high
     - A cell limit of 100,000 would let synthesis deliver 150,000 cells
       against an estimate of about 50,000 placed.
     - Not adopted. Synthesis settings alone move the count by half, so the
       limit is set at twice the estimate as a ceiling. The placed count
       against 50,000 is reported as the project's own figure.
     - Cell count in every synthesis run record and the README's size row
   * - DR-9
     - medium
     - The goal of 3.4 translations per ns is only 0.04% below 4 / 1.176 ns.
       Pipeline fill or one cold miss in the window fails it.
     - The figure is taken in a warmed all-hit phase with every ready high,
       after a stated warm-up and over a stated window.
     - ``workload`` printing ``translations_per_ns``
   * - DR-10
     - high
     - A fill at edge 1 picks entry 9 as victim while request A's registered
       hit vector selects entry 9. A leaves with another page's PA.
     - A fill never overwrites an entry selected by a request in flight. The
       victim choice leaves out every registered hit vector.
     - Cycle model. ``random`` with a working set larger than the micro-TLB
       and cyclic access.
   * - DR-11
     - high
     - A read and a write to a clean page merge on one walk that sets only A.
       The write leaves with the page still clean, or never leaves and holds
       back its port's faults. A walk allocated in the same cycle escapes the
       merge, and the page lands in two ways of one set.
     - One compare-and-swap sets all that the waiting requests need, each
       waiter is checked with its own access type, the merge sees walks
       allocated in the same cycle, and a second-level fill replaces a way
       that holds the same page.
     - Message model with a read and a write on one page. ``merge``: merged
       read and write, first touch read then write, a write to a read-only
       page merged with a read.
   * - DR-12
     - medium
     - The power virus cannot read the second-level TLB every cycle from four
       ports that hit every cycle, since a hit never reads it.
     - One request a cycle, rotating over the ports, is a user access to a
       supervisor page held in both TLBs, which reads the second-level TLB and
       walks. Retry is decided only after the second-level lookup.
     - ``virus``, printing the counter shares. Sign-off power and IR checks.
   * - R2-1
     - critical
     - A walk older than an invalidation reads a freed level 1 table after
       software reuses its page, takes a data word for a leaf, sets its bit 5
       by compare-and-swap and returns a translation from it.
     - The write response of ``INV_COMMAND`` is given only after the sweeps
       and every walk and lookup from before the command have ended and their
       results have left the slice. Old walks issue no request after the
       command takes effect and answer with retry.
     - ``invalidate`` cases ``completion_at_t`` and
       ``review_walk_after_reuse``. Message model.
   * - R2-2
     - critical
     - The reset gate on ``mem_req_valid`` falls inside the L2's setup window
       when ``rst_n`` falls just before an edge. The L2 may take a request
       whose outstanding flag stays clear, or the flag is set for a request
       never taken. ``axi_awready`` has the same race.
     - Reset assertion is synchronized as well as release, so the gate
       changes only at a clock edge of its domain and the flags see every
       completed handshake.
     - ``reset_core`` case ``review_reset_race`` (memory and register
       handshakes at edges A and A + 1), ``reset_axi``. Four-state reset
       check.
   * - R2-3
     - serious
     - A page-walk cache entry keeps W = 0 after software sets W, which needs
       no invalidation. Each replay of the write starts from the cached entry
       and faults again.
     - A walk from cached entries that would fault is repeated from the
       context entry, replacing the cached entries. A fault is recorded only
       if that walk fails too.
     - ``faults`` cases ``fault_from_cached_upper`` and
       ``review_stale_walk_cache``
   * - R2-4
     - critical
     - A 2 MB fill matches two 4 KB entries of a micro-TLB and replaces only
       one. The next request hits twice and the one-hot mux ORs two PPNs.
     - A fill clears all overlapping entries of its ASID, of any size. The
       entry being written is masked out of the compare in its write cycle.
     - Cycle model with mixed page sizes. ``merge`` cases
       ``large_fill_keeps_small_entry`` and ``victim_skips_registered_hit``.
   * - R2-5
     - serious
     - A merged request fails its own check and re-enters as a new miss. It
       is then younger than a later fault of its port, whose record goes
       first.
     - The request keeps its miss-queue entry and age, and only a new walk is
       started for it. Younger faults of the port keep waiting.
     - ``faults`` cases ``requeued_waiter_loses_age`` and
       ``review_requeue_order``. Message model.

Changes after the review
------------------------

The RTL moved the plan in a few places: reset assertion is synchronized, the
register port's readies see the core reset through ``axi_clk`` flops, the
second-level path has 9 edges, the port's miss buffer has five entries, and
invalidation completion waits for a drain. These changes were read again by a
reviewer who had only the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 30 22

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R3-1
     - serious
     - With the register port's readies following only its own reset, a long
       core reset leaves ``arready`` high and every read is taken and
       answered with SLVERR, although the logic behind the port is in reset.
     - The readies are driven by ``axi_clk`` flops that see the core reset,
       so they fall at the first ``axi_clk`` edge after it asserts. A
       transfer taken at that edge is answered with SLVERR.
     - ``reset_core``, ``registers``
   * - R3-2
     - serious
     - With a registered ``reqP_ready`` four requests are still unclassified
       when ready is chosen, so a four-entry miss buffer drops ready for one
       cycle in five when one request in four misses. The power virus then
       reads the second-level TLB in only 80% of cycles.
     - The miss buffer has five entries.
     - ``virus``, with the printed share of cycles with a lookup
   * - R3-3
     - medium
     - The cycle model still has a two-entry miss buffer at the first
       sketch's edge.
     - The cycle model now has the five-entry miss buffer behind the
       registered request ready, the arbiter's response-buffer credit and
       replay priority, and the 9-edge second-level path with micro-TLB fills
       written two edges after the miss path registers them. It found a miss
       retried without a second-level lookup when a sweep filled the miss
       queue. The RTL now admits a port's miss during a sweep only while the
       queue can take it (commit ``ce3624c``).
     - ``make model`` (remap and invalidation runs of the pipeline model);
       ``invalidate`` case ``sweep_full_queue_retry``, which fails on the RTL
       of ``07b38d3``
   * - R3-4
     - medium
     - A read that an old walk handed to the memory port before T is
       presented after T while ``mem_req_ready`` is low, against the rule
       that an old walk issues nothing after T.
     - The rule now says that an old walk presents no new request after T.
       A request handed over before T still goes out and counts for the
       drain.
     - ``invalidate`` case ``completion_at_t``
   * - R3-5
     - medium
     - With synchronized assertion, both pins low together for a short
       overlap may give no core edge at which both internal resets are
       asserted, so the ID flags are never cleared.
     - The flags clear once 3 core edges sample both pins low and the first
       of them is not an ``axi_clk`` edge (2 when it is). The integration
       notes require 8 core cycles, which leaves margin for the asynchronous
       pins, and the interface states what a shorter overlap leaves behind.
     - ``reset_core`` case ``review_both_resets``: overlaps of 8 and 3 edges
       with the L2 side reset must clear the flags, and 2 edges with late L2
       responses must keep them
   * - R3-6
     - low
     - A request comparing in the fill's write cycle becomes a miss, which the
       interface did not say.
     - The interface gives that outcome.
     - ``merge`` case ``victim_skips_registered_hit``
   * - R3-7
     - low
     - The per-port retry was stated as 32 waiting misses, which can never
       happen in a 32-entry queue.
     - The rule is stated as the 6-bit order numbers that must not wrap.
     - ``backpressure``, ``random``

Revision 1.2
------------

Revision 1.2 adds ``STATUS[3]`` FAULT_RETRIED and is made as an ECO on the
routed database of release 1.1 (``plan.rst``, section on the ECO). Its plan
was read against the requirements for ordinary operation, limits and mode
changes, and the ECO's budgets. Each finding was fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - ECO-1
     - serious
     - Hung on the clock leaf nearest to it, the new flop lands on an
       ``axi_clk`` leaf of the register file or behind a synthesis clock
       gate. On ``axi_clk`` a set in a core cycle without an ``axi_clk`` edge
       is lost, and behind a gate it is lost while the gate is closed. Shift
       mode opens every gate, so only the equivalence checks see it.
     - The flop hangs on the nearest leaf buffer of ``clk`` with no clock
       gate between it and the clock pin, as the resynthesized netlist has
       it: not ``axi_clk``, not a synthesis gate, not a macro leaf.
     - Sign-off ``equiv`` and ``rtl`` (items ``clocks`` and ``registers``)
       and the own skew check on the ECO database; ``faults`` case
       ``fault_retried_on_each_axi_clk_phase``, which fails with the set
       sampled on ``axi_clk``
   * - ECO-2
     - medium
     - Joined to the nearest chain (one of the 939-flop chains), the chains
       become 938 to 940 flops. The floorplan check read the placement stage
       and would have passed.
     - The flop joins the easternmost of the two 938-flop chains at its
       nearest point. The own checks and the floorplan check read the ECO's
       final database.
     - Own scan-shift check through all 16 chains and the floorplan check's
       scan items, on the ECO database
   * - ECO-3
     - medium
     - The set is at the miss queue's drain edge, but the retry can leave
       ``retP`` hundreds of cycles later behind a held translation. A clear
       in between erases a set whose return comes after the clear's
       response, which a bench written from "set when a retry is returned"
       flags, and "no retried fault goes unseen" is false for a retry
       between the read and the clear.
     - The specification states the outcome at the pins: cleared for a
       return before the clear was taken, set for a request taken after the
       clear's response, either order between. It gives software the read,
       handle and clear order, and drops the claim.
     - ``faults`` cases ``fault_retried_window``,
       ``fault_retried_behind_held_translation`` and
       ``fault_retried_not_for_full_miss_queue``; ``registers`` case
       ``fault_retried_write_one_to_clear``; ``reset_core`` case
       ``fault_retried_core_reset``; ``reset_axi`` case
       ``fault_retried_register_port_reset``
   * - ECO-4
     - medium
     - CI signed off only the frozen configuration, so a landing that broke
       the patch or the patched bench passed. The release-1.1 goals were not
       in the ECO's configuration, and an ECO writing ``12_final`` in the
       frozen flow folder would overwrite its own start.
     - CI runs the ECO configuration's ``design``, ``bench``, ``coverage``
       and ``mutants`` after make applies the patches. The ECO configuration
       carries the release-1.1 goals. The ECO runs in its own flow folder
       from a copy of the frozen database.
     - CI on every landing; the release run's ``frozen`` item
   * - ECO-5
     - remark
     - The flop must keep the RTL register's name and true polarity (a scan
       flop with the inverter behind its inverted output), since the
       complement fails ``rtl`` (run q01). ``cells_added`` must count hold
       buffers on the new paths, and ``nets_rerouted`` the nets whose wires
       the router destroyed to reach a pin.
     - In the plan and the ECO stage, which counts both.
     - Sign-off ``rtl``, ``frozen`` and its goals on the ECO database

Release 1.3
-----------

Release 1.3 is a new all-layer base on the revision 1.2 RTL, with spare cells
in the floorplan and the scan chains ordered by clock leaf (the plan,
sections "Spare cells" and "Test"). Its plan was read for the clock tree and
repair steps with the spares present, for the later metal-only fix that the
spares serve, and for the grid's reach over the real floorplan. Each finding
was fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R13-1
     - serious
     - With every spare marked don't-touch before the tree is built, the
       tree builder's move of each ``clk`` sink to a leaf disconnects the
       spare flop's clock pin, the database refuses that on a don't-touch
       instance, and the clock tree stage stops. Spares marked before their
       supply pins are joined keep open VDD and VSS pins, which the
       unconnected-supply check and the sign-off's ``grid`` fail.
     - Spares are created once global placement has spread the design and
       fixed before detailed placement. Supply pins are joined first, then
       every spare but the flop is marked. The flops are fixed and left
       unmarked. A later ECO clears the mark on each spare it uses.
     - The clock tree stage of run r22 with the spares (105 spare flops hung
       on ungated leaves), the floorplan check's ``supplies`` and
       ``spare clocks`` items, the sign-off's ``grid`` and the own skew
       check on the release run
   * - R13-2
     - serious
     - A later metal-only fix rebuilds the base and takes that rebuild as its
       ``[frozen]`` start. If the rebuild differs from the released base (a
       thread count, a tool update), ``base_layers`` still passes against
       the rebuild, and the metal masks are drawn for cell places that the
       wafers do not have.
     - Thread counts are pinned in every stage and the tool versions stand
       in ``tools/README.rst``. The release commits the SHA-256 of its final
       DEF (``flow/base_def.sha256``), and ``make check-base`` compares a
       rebuilt base with it. Every ECO target runs that comparison first
       and stops on a difference.
     - ``make check-base`` in the release run, a fresh-clone rebuild that
       matched the checksum, and ``make check-base-case``, in which a DEF
       with one coordinate changed is refused
   * - R13-3
     - minor
     - One grid of 20 um over the die leaves the 14 um row band between
       grid rows whose upper row falls in a macro halo and is dropped, so
       sites at the top of the band lie about 27 um from a cluster, and a
       channel narrower than the pitch can get no column. The 70 clusters
       of one grid cannot meet the reach rule.
     - Clusters are laid out region by region (port bands, row band,
       channels, the rows under macro columns that end above the macro
       row's edge), each on its own grid of at most 20 um that starts half a
       pitch inside its edges.
     - The floorplan check's ``spare reach`` item on the placed and final
       databases (farthest site 16.7 um) and its case
       ``spare_missing_cluster``
   * - R13-4
     - minor
     - CI's floorplan check reads the globally placed design, where the
       spare flops' clock pins are still on the root net, so an item that
       asks for a leaf fails on every landing. ``clocks`` and ``lvs`` tried
       on the first placed trial fail for want of a tree and a GDS.
     - In CI the item checks that each spare flop's clock pin is on
       ``clk``. The leaf is judged on the final database. The first placed
       trial runs ``equiv``, ``rtl``, ``structure``, ``constrained``,
       ``crossings`` and ``gatesim``, and ``clocks`` and ``lvs`` wait for the
       first routed run. In the placed trial ``constrained`` stopped too,
       because its extraction found no routed net. The early sign-off on the
       same placement judged the constraints instead, and the release run's
       whole sign-off ran ``constrained`` in full.
     - CI's floorplan check (``SPARE_CLOCK=root``), the final database's
       (``SPARE_CLOCK=leaf``) and its case ``spare_gated_clock``; the
       placed trial of run r22 (``runs/r22_spare_base.rst``), and the whole
       sign-off of the release run r24, which passed ``clocks`` and ``lvs``
       with every other item (``runs/r24_release.rst``)
   * - R13-5
     - minor
     - Names of the form ``spare_<column>_<row>_<cell>`` give the two
       NAND2xp5 of one cluster one name. Creating the second fails or is
       skipped, so about 210 cells go missing and a later ECO cannot tell
       paired spares apart.
     - Names are ``spare_<cluster>_<cell>_<index>``, the index counting
       cells of one type in the cluster, and tie nets
       ``spare_<cluster>_tie_low`` and ``spare_<cluster>_tie_high``.
     - The floorplan check's ``spare mix`` item and its case
       ``spare_wrong_mix``

Release 1.4
-----------

Release 1.4 makes revision 1.3 of the register interface as a metal-only ECO
on the release 1.3 base (the plan, section "Release 1.4: metal-only ECO").
Its plan was read for the chain that the new flop joins, for the mapping of
the change onto the spare mix, for the masks that the routes change, for the
polarity of the new register and for the run time of CI and the release run.
Each finding was fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R14-1
     - serious
     - 15,023 scan flops in 16 chains are 15 of 939 and one of 938, and the
       stitch deals flops into columns by x, so the 938-flop chain is the
       east column. The register unit sits in channel 1 (x about 59 to
       75 um). Joining the local chain makes 938 to 940 and the floorplan
       check's balance item (longest less shortest at most 1) fails; taking
       chain 15 puts the scan path about 190 um out and back.
     - The flop joins the chain on its own leaf (chain 6, between
       ``u_registers.inv_va_low[21]`` and ``[25]``); the chains become 938 to
       940 flops, a spread of two accepted for the ECO with its cost (one
       more shift cycle). In ECO mode the floorplan check names the ECO's
       chain and holds the other chains to the base's lengths, which it reads
       from the base's final DEF.
     - The own scan-shift check through all 16 chains on the ECO database
       (938 to 940 flops, 0 failing) and the floorplan check's ``scan
       chains``, ``scan balance`` and ``scan coverage`` items on it, in runs
       e06 and r25
   * - R14-2
     - serious
     - Synthesis maps the patch onto the whole library: revision 1.2's cone
       came out as 6 AO332, 4 AO32, 2 OR4 and others, of which only the
       inverters and one NAND2 have a spare type, so a gate-for-gate mapping
       stops at the first AO332. Channel 1's clusters and the nearest
       row-band cluster hold 12 NAND2, 12 NOR2, 12 INV, 6 AOI22, 6 OAI21 and
       6 flops, and only one cluster lies within 20 um of ``irq_q``.
     - Each changed next-state function is written by hand in the mix's
       types on base nets whose functions were checked over their inputs;
       every gate is assigned to a named spare and the use is counted by type
       and cluster against the spares in reach before the goals are set. Two
       AOI22 are needed, so the terms split over ``channel1_0_0`` and
       ``channel1_0_1``. VERSION becomes 0x0001_0003, so only bit 1 changes
       and its term shares the AOI22 of ``CONTROL[1]``.
     - The plan's gate and use tables (``make eco-plan``), and the sign-off's
       ``equiv``, ``rtl`` and ``frozen`` with the ECO goals on the ECO
       database in runs e06 and r25
   * - R14-3
     - serious
     - The masks to change were to be derived from the layers that the
       touched nets use in the base, but every net that a spare drives is new
       (r24: 1,260 spare outputs, none loaded), and a touched long net (the
       reset leaf, the scan-enable leaf, FAULT_RETRIED from x = 130 um) is
       routed again whole, which changes every layer that it used: the first
       routed trial removed shapes on M1 to M7 and V1 to V6.
     - The masks are found by a first routed trial in a scratch session with
       the other nets held by the special-net method. A net that only gains
       pins keeps its wire and gets a branch from its nearest wire piece; the
       routes are held to M2 to M4. The trial's removed and added shapes lie
       on M1 to M4 and V1 to V3, and ``[frozen] layers`` holds V4 to M9.
     - The first routed trial's record (``runs/e06_metal_eco.rst``), the
       sign-off's ``frozen`` item (``layer/V4`` to ``layer/M9``) and the GDS
       layer comparison with release 1.3 (``make eco-masks``)
   * - R14-4
     - minor
     - The plan gave the inverter behind QN as the reason for true polarity;
       an engineer could drive D from an inverting AOI22 and rely on QN,
       which stores the complement and fails the RTL proof.
     - D carries the true next state (the last gate before D is a NOR2 with
       the core reset); the inverter only gives the true output to the logic.
     - The sign-off's ``rtl`` on the ECO database in runs e06 and r25
   * - R14-5
     - minor
     - CI's part and ``make signoff``'s run time were not stated: two whole
       sign-offs in series (about 2,780 s each in r24) plus the rebuild.
     - CI runs the ECO configuration's ``lock``, ``design``, ``bench``,
       ``coverage`` and ``mutants`` on the patched copy, and the five ECO
       refusal cases; ``make signoff`` takes about two hours.
     - CI on every landing (run time in the release notes); the release
       run's time in ``runs/r25_release.rst``

Release 2.0
-----------

Release 2.0 is a new all-layer base of the revision 1.3 RTL, closed at
1.000 ns and signed off twice, at the specification's 850 MHz and at the
1 GHz grade (the plan, section "Release 2.0: the 1 GHz grade"). Its plan was
read against the budgets and targets of one database judged at both
frequencies, and against the project as released in 1.4: the port and
register RTL, the bench's latency checks, the registered-outputs check, the
sign-off configuration and the run records of releases 1.1 and 1.3. Each
finding was fixed in the plan or in the grade's limits. R20-1, R20-2, R20-3
and R20-6 concern RTL fixes that the plan expected for the grade. From the
second placed trial (r27) on, the flow's repair closed every group of failing
endpoints, so no RTL change was made, and each of these rows keeps the rule
that a later RTL change must follow.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 30 22

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R20-1
     - serious
     - The plan's fallback split the micro-TLB compare and gave the hit a
       fifth edge, within its limit of 5. A second-level miss is known from
       the registered hit vector (``check_miss = check_valid &
       ~check_pass``), so the second-level hit becomes 10 edges against its
       limit of 9. The locked bench checks both latencies for equality (4
       and 9), so ``latency`` fails.
     - The fallback is dropped, and no RTL change was needed. The micro-TLB
       groups of the placed trials (48 endpoints at -124.3 ps in r26, 23 at
       -54.9 ps from fill to LRU in r27) closed in the flow's repair with
       no new edge. The rule stands for a later change. The latencies stay
       exactly 4 and 9, and a new edge anywhere on the hit paths reopens
       this review.
     - ``latency`` in both configurations (CI and the release run r37); the
       endpoint groups of r26 and r27 in their run record
   * - R20-2
     - serious
     - The walker fix as planned registers the request fields per walker,
       8 x 45 flops and about 131 um\ :sup:`2`. The fixed core
       (172.692 x 224.370 um) at 48% leaves about 116 um\ :sup:`2` over
       release 1.3's 47.7%, so the floorplan check's utilization item fails
       before any repair, and the 360 flops and their inverters take half of
       the 1,313 cells left under the goal of 66,000.
     - No RTL change was needed. The walker groups (6 endpoints at
       -111.1 ps in r26, 35 at -54.6 ps and 8 at -96.8 ps in r27) closed in
       the flow's repair, so no flop was added and the headroom went to no
       fix. The rule stands for a later change. A walker fix registers the
       grant or adds one stage after the arbiter in the memory port, and
       every RTL fix gets an area and cell row against the headroom before
       its trial. The flow
       itself missed the cell goal in r28 to r31 (66,183 cells in r28, from
       the setup repair's timing buffers), and setup repair without
       buffering brought the count back under it (r32 and r34).
     - Area and placed cells of every trial r26 to r35 in their run record;
       the floorplan check's utilization item and the ``placed_cells`` goal
       on the release database (r36: 47.8%, 64,717 cells; r37)
   * - R20-3
     - serious
     - "The ready advances only the buffer's pointers and output select"
       puts a 2:1 mux of two slot flops before each of 228 ``xltP`` and 176
       ``mem_req_*`` outputs. The registered-outputs check accepts only a
       flop through buffers or inverters, so 404 outputs fail it, and the
       rule that every boundary output is a flop next to its pin is broken.
     - No RTL change was needed. The ready groups (401 endpoints at
       -105.2 ps in r26, 219 at -78.9 ps in r27) closed in the flow's
       repair, and r27 read +56.7 ps at ``xltP_ready`` after global route.
       The output buffers keep revision 1.3's structure. The rule stands for
       a later change. The output flop stays at the pin, its hold and
       advance next values come from registered state, and the ready is the
       last 2:1 select before each D, behind its own buffer tree.
     - Own registered-outputs check on the release database (r36: 536 of
       536 outputs; r37); flat port timing of ``xltP_ready`` and
       ``mem_req_ready`` at 1 GHz (r36: +76.3 and +81.9 ps at SS)
   * - R20-4
     - serious
     - The sign-off gives every bench run ``+period_ns`` from the design
       description's first clock and checks the SDC target against it. With
       one ``design.json`` at 1.176 ns the grade's workload reads 3.4014
       translations per ns against its goal of 4.0, and at 1.000 ns the
       850 MHz configuration's ``sdc`` item fails.
     - The grade names a design description of its own
       (``design_1ghz.json``, clock 1.000 ns and the 1 GHz function-mode
       SDC). ``design.json`` stays at 1.176 ns.
     - ``design`` and ``bench`` of both configurations in CI; ``design``,
       ``bench`` and the goals of both configurations in the release run r37
   * - R20-5
     - serious
     - The grade's locked limits kept the specification's SRAM power (16 mW
       in all), which is for the virus at 850 MHz. At 1 GHz the virus reads
       every macro 1,000/850 times as often, about 18.8 mW, so the signed-off
       virus power and IR map would be for a power that the grade never
       draws (an IR drop of about 1.87% instead of about 2.0% at the macro
       row).
     - The grade's ``macro_mw`` is scaled by 1,000/850 to 2.824, 1.059,
       0.824 and 0.824 mW.
     - Sign-off ``power`` and ``ir`` of the grade's configuration on the
       release database, and the IR map of the 1 GHz virus (r37)
   * - R20-6
     - minor
     - The four 32-bit counters share one structure. Split with a 16-bit low
       part, a counter would carry first at cycle 65,536, which no bench run
       (about 13,000 cycles) reaches, so the locked bench could not see a
       read that is one carry behind.
     - No RTL change was needed. The counter groups (29 endpoints at
       -117.5 ps in r26, 22 at -119.2 ps into ``count_walks`` in r27)
       closed in the flow's repair, so the counters keep their 32-bit
       increment in one cycle. The rule stands for a later change. A split
       counter has a low part short enough for the bench to cross its carry
       many times, and a read returns a value that the counter held at some
       edge.
     - ``virus`` and ``registers`` (counter reads) in both configurations;
       mutants on the counter logic in the grade's configuration (CI and
       r37)
   * - R20-7
     - minor
     - At 1 GHz the throughput goal of 4.0 equals the ideal, so one lost
       translation in the window fails it (at 850 MHz the goal is 3.4
       against 3.4014).
     - Kept, because one translation per port per cycle is the requirement.
     - ``workload`` in the grade's configuration (CI and r37)

Release 2.1
-----------

Release 2.1 adds a compact derivative beside the release 2.0 base: the
revision 1.3 RTL and bench at the specification's 850 MHz, in a slot of the
same aspect whose die is at most 31,690 um\ :sup:`2` (the plan, section
"Release 2.1: the compact derivative"). The findings below concern that
plan against the derivative's locked limits and the project as released in
2.0, and each is fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 30 22

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R21-1
     - serious
     - The plan first took the walk cache out of the row. Its stacks are
       44.2 um tall, so hung under the east end of the row, whose bottom is
       about 117.4 um up, they reach down to 72.2 um. They take the east
       edge and the east end of port 3's band, where its output stage and 59
       ``xlt3`` pins belong, and leave the 439 memory-port pins 71 um of edge
       below them, shared with ``xlt0`` to ``xlt2``. That puts 601 pins at
       about 2.5 tracks each and the memory port south of ``xlt3``, out of
       release 2.0's pin order.
     - That arrangement is dropped. The register column leaves the row
       instead, the second-level pairs abut back to back and three channels
       of about 17.9 um remain. The register column's four files hang under
       the row as R21-2 gives.
     - The floorplan check's pin side, pin order and macro orientation items
       on the derivative's placed and final databases (``make
       compact-check-floorplan``, ``make compact-check-floorplan-final``),
       and the derivative's LEF against release 2.0's pin by pin (``make
       compare-lef``)
   * - R21-2
     - serious
     - With the register column out of the row, its files (8.36 x 28 um and
       6.08 x 16.8 um, R0 or MY) do not fit the 14 um row band. A
       fault-buffer file hung 1 um under the row reaches down to 87.4 um with
       its halo and takes 16 um of port 3's 25.6 um band, which leaves
       9.6 um. Kept clear of the bands, the files leave bands of 21.6 um, not
       the plan's "about 25".
     - The plan gives both layouts with their band heights, whole bands of
       about 21.6 um or 25.6 um bands with a 16 um notch in port 3's, and
       takes both to global route, judged by overflow, the congestion map,
       wirelength and setup. The four files hang under the row in two
       back-to-back pairs: the fault buffer's two under the joint of
       second-level pairs 0 and 1, the miss queue's two under the joint of
       way 3 and the west walk-cache stack.
     - Global-route trials of both layouts, runs r38 (notched bands) and r39
       (whole bands), in ``runs/r38_compact_trials.rst``; overflow and setup
       of the chosen layout at each later stage
   * - R21-3
     - serious
     - Under the locked die of at most 31,690 um\ :sup:`2` at aspect 1.3 the
       largest core is about 154.2 x 200.3 um, and 10,790 um\ :sup:`2` of
       cells with 7,735 um\ :sup:`2` of macros fill 60% of it. The
       specification's 48% needs a die of about 39,500 um\ :sup:`2`. The
       plan had put a 60% window in place of 48% without saying so.
     - The plan states that the derivative's slot sets 60%, so the
       derivative does not meet the specification's 48% by construction,
       and that the base remains the product that meets 48%. The README, the
       release notes and the integration notes give both figures side by
       side and say so.
     - The floorplan check's utilization item on the derivative's final
       database (59.5% to 60.5%), and the README and the release notes,
       which give 48% and 60% side by side
   * - R21-4
     - lesser
     - CI checks the floorplan on the placed database, before the clock
       tree, hold repair and sizing, which added about 100 to
       220 um\ :sup:`2` in release 2.0. At 60.0% on the final database, a
       floor of 59.5% in CI would read about 59.3% to 59.7% and fail.
     - The 59.5% floor applies only to the final database. In CI the placed
       database is held to at most 60.5%.
     - The floorplan check in CI on the placed database (at most 60.5%) and
       on the final database (59.5% to 60.5%); the case
       ``tests/cases/utilization_over.tcl`` fails the item in CI
   * - R21-5
     - lesser
     - The plan called the memory-port stretch (3.2 tracks a pin) the base's
       densest. Counting every pin, the stretch from 113.3 to 127.4 um holds
       93 memory-port and 26 ``xlt3`` pins, about 2.5 tracks a pin, and the
       plan's arrangement gives the memory port about 2.6 tracks from
       mid-height to the walk cache.
     - At least 2.5 M4 tracks a pin over every stretch of every edge,
       counting every pin. Where a stretch would be denser, the memory-port
       pins start lower or ``xlt3`` packs into the lower part of its band,
       and the floorplan check's memory-port bound moves with them.
     - The floorplan check's pin tracks items on the derivative (at least
       2.5 tracks a pin over every stretch of 5 um or more of each edge,
       counting every pin) and its memory-port bound, with the case
       ``tests/cases/pins_crowded.tcl`` failing the item in CI; the LEF
       comparison with release 2.0 (``make compare-lef``)
   * - R21-6
     - lesser
     - The derivative's netlist is its own (its constraints, scan chains and
       spares), and the plan's CI additions left out its equivalence with
       the RTL.
     - CI proves the derivative's last flow netlist equal to the RTL, beside
       the base's.
     - CI's equivalence step on both flows (``make equivalence``, ``make
       compact-equivalence``)

Release 2.2
-----------

Release 2.2 adds a large-TLB derivative beside the release 2.0 base and the
release 2.1 compact derivative: the revision 1.3 RTL with a second-level TLB
of 2,048 translations on eight 256x128 macros, at the specification's
850 MHz and 48% (the plan, section "Release 2.2: the large-TLB derivative").
The findings below concern that plan against the derivative's locked limits
and the project as released in 2.1, and each is fixed in the plan. The runs
named are the floorplan trials r46 to r49, the derivative's first whole
sign-off r50 and the release run r53.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 30 22

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R22-1
     - serious
     - The plan's port bands were 4 x 31.6 um, ending at 126.4 um above the
       core's south edge. The walk-cache stacks, hung flush east under the
       row (bottom at 173.9 um), reach down to 128.7 um, 127.7 um with the
       halo. Below them the 439 memory-port pins get 1.3 um of east edge,
       0.06 tracks a pin, where 2.5 tracks a pin need 52.7 um. With the
       stacks moved off the edge, the stretch from the bands to the row's
       halo is 46.5 um, still only 2.2 tracks a pin.
     - Bands of 29.5 um (118 um together). The walk-cache stacks stand with
       at least 14 um of rows between their east halo and the core's east
       edge. The memory-port pins run from the top of port 3's band to the
       halo under the row (119.1 to 173.9 um, 2.59 tracks a pin over the
       densest 5 um in r46), and the floorplan check's memory-port bound
       follows that stretch.
     - The floorplan check's pin tracks and memory-port items on the
       derivative's placed database in CI (``make large-check-floorplan``)
       and final database (``make large-check-floorplan-final``), with the
       case ``tests/cases/memory_pin_high.tcl`` (one memory-port pin above
       the halo under the row) failing the memory-port item in CI; the
       derivative's LEF against release 2.0's pin by pin (``make
       compare-lef`` on the derivative's abstract, in ``make signoff``)
   * - R22-2
     - serious
     - The plan gave the bands as ports 0, 1, 3, 2 from the south, with the
       memory port above ``xlt2``. The floorplan script places band p at p
       band heights from the south, so release 2.0's east edge reads
       ``xlt0`` to ``xlt3`` and then the memory port. The plan's order would
       fail the LEF comparison, which ``make signoff`` runs before any
       sign-off.
     - Bands 0, 1, 2, 3 from the south, and the memory port above ``xlt3``.
     - ``make compare-lef`` on the derivative's abstract with its refusal
       case ``make compare-lef-case`` (two neighbouring pins of one edge
       swapped must be refused), both in ``make signoff``; the floorplan
       check's pin items by band (requests, returns and translations of
       each port, and the memory port) on the placed and final databases
   * - R22-3
     - serious
     - With 8 x 16.72 um of macros the channels are (198.4 - 133.76) / 4 =
       16.16 um, and the joints of the row stand at about 49.6, 99.2 and
       148.8 um from the core's west edge. Miss-queue files hung under the
       only joint east of the centre (148.8 um) span about 142.2 to
       155.4 um and reach from 172.9 down to 156.1 um. That crosses the
       west walk-cache stack (about 148.8 to 165.5 um, 128.7 to 172.9 um),
       and the floorplan stops on the overlap.
     - The fault buffer hangs under the joint at about 49.6 um and the miss
       queue under the centre joint at about 99.2 um, each pair back to
       back. On the committed database they stand at 41.80 to 59.55 um and
       93.69 to 106.84 um from the die's lower-left corner, and the walk
       cache at 150.98 to 184.42 um under pair 3.
     - The floorplan stage's macro check, which stops on a macro outside
       the core or overlapping another; the sign-off's ``macros`` item
       (r50, r53); the floorplan check's orientation and keep-out items
   * - R22-4
     - serious
     - Release 2.1's CI took 837 s: 375 s of sign-off items, then the base's
       and the compact derivative's flows side by side (458 and 422 s). The
       derivative adds about 315 s of ``lock``, ``design``, ``bench``,
       ``coverage`` and ``mutants`` over two benches and a third flow of
       about 450 s. In series that is about 1,150 s before the third flow
       starts, and a third flow at 8 threads oversubscribes the machine's
       15 cores.
     - Three lanes side by side, one per product, at 6, 4 and 5 threads,
       which fill the 15 cores without oversubscribing them. The release
       notes give CI's time by step from a fresh clone. The 20-minute aim
       stays, no product leaves CI, and an overrun is written down with its
       cause.
     - ``make ci`` (through ``.ci/run``) from a fresh clone with an empty
       ``HOME``, timed by step, in the release notes, section "Release 2.2":
       556 s in all from ``0aaf55f``, the large-TLB lane the longest at
       553 s
   * - R22-5
     - lesser
     - The plan said that a later fix to the second-level TLB is made in both
       files. The base's file is locked and both released final DEFs are
       checksummed, so that edit fails ``lock`` and the checksum
       comparisons.
     - A fix to the base's unit is a new revision or ECO of the released
       products, and the derivative's file takes the same fix.
     - ``lock`` on every configuration (in CI on the grade's, the compact
       derivative's and the large-TLB derivative's, and in each whole
       sign-off); the final DEF checksum comparisons of ``make signoff``
       against ``flow/base_def.sha256``, ``flow/compact_def.sha256`` and
       ``flow/large_tlb_def.sha256``, each with its refusal case (a DEF with
       one coordinate changed)
   * - R22-6
     - lesser
     - The residency statement ran the wrong way. Eight pieces of one
       VA[19:12] split over VA[20] may also split 5 and 3, and the bank
       that holds five evicts one, so a correct design starts a walk that
       the case forbids.
     - Four pieces with VA[20] clear and four with it set. A working set
       that the base keeps resident (at most 4 pieces of one VA[19:12]) has
       at most 4 pieces of one VA[20:12], so the locked bench's residency
       cases hold in the derivative.
     - The derivative's second bench ``tests/bench/large_tlb_tb.sv``
       (``+test=residency``, with ``bank_alias`` and ``invalidate_page``),
       an extra bench of its configuration, in CI, r50 and r53; ``make
       check-large-tlb-bench-cases``, in which a copy of the unit with a
       short tag must fail ``residency``; the locked bench on the
       derivative, through its configuration's ``bench`` item
   * - R22-7
     - lesser
     - The specification fixes twelve macros and a 1,024-entry second-level
       TLB on four 256x128. The derivative has sixteen macros and 2,048
       entries, and the plan did not ask the documents to say so. The plan
       also gave the macro power as 25.7 mW, where 8 x 2.4 + 4 x 0.9 +
       4 x 0.7 = 25.6 mW.
     - The README, the release notes and the integration notes state the
       departure beside the specification's figures, and the figure is
       corrected to 25.6 mW. The virus power counts 2.4 mW for every
       256x128 macro although a lookup reads one bank, which is
       conservative, and the documents say so.
     - The README and the release notes; the sign-off's ``power`` item with
       the specification's per-macro figures (42.61 mW in r50, goal at most
       45.0 mW)

Release 2.3
-----------

The plan's release 2.3 was a respin of the base and the compact derivative
with each port's registers held in its own band by placement regions, a
shift-mode hold stage in the base and a hand-placed clock trunk. That respin
was not carried out. Release 2.3 is instead the respin of all three products
on the revision 1.4 RTL, with the flow's placement, tree and stages as in
release 2.2 but for the setup repair after global route (run records r54 to
r61). The review's findings on the band respin therefore have no test in
this release, and we list them with what stands:

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 30 22

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R23-1
     - serious
     - Region and trunk switches in ``flow/config.tcl`` would turn regions
       on in the large-TLB build, and a base settings file passed as
       ``FLOW_SETTINGS`` would drop the base's 1 GHz records and views.
     - Not applicable: no region or trunk switch was built. The flow change
       of this release (setup repair on failing paths after global route)
       is shared by the three products on purpose, and all three are laid
       out again.
     - The release run's comparison of each final DEF with its new checksum
       and the base's 1 GHz records and views in the release run (r61)
   * - R23-2
     - lesser
     - The 90% share rule of the port-band check had no case of its own.
     - Not applicable: the share rule was not added; the port-band check
       keeps the median rule and its crossed case.
     - The port-band check and ``tests/cases/port_bands_crossed.def`` in
       CI's large-TLB lane, as in release 2.2
   * - R23-3
     - lesser
     - A view comparison with release 2.2 fails by design on the reference
       register of the port delays, which a new placement changes.
     - The views of release 2.3 were compared with release 2.2's base
       views, built again from ``10c36b5``; the reference-pin difference is
       expected, and the worst pin of each interface is given.
     - ``make compare-views`` against release 2.2's views, in the release
       notes, section "Release 2.3"
