r22: first base with spare cells and leaf-ordered chains
=======================================================

Run r22 is the first layout of release 1.3: the revision 1.2 RTL folded into
``rtl/`` and ``tb/``, 105 spare clusters placed after global placement, and the
scan chains ordered again by clock leaf after the tree (commits ``56a26c0`` to
``a176183``, eight threads). It built from synthesis to GDS in about eight
minutes. Its placed trial passed, its routed sign-off failed on equivalence,
and the cause was the new scan order's handling of the chain ends.

Placed trial
------------

``signoff run signoff/spindletree_mmu.toml -D stage=7_place --only
equiv,rtl,structure,constrained,crossings,gatesim --out
build/signoff/trial_placed`` on the placed database::

    ERROR constrained  0 of 1 items passed, 10 s
            error run: extraction found no routed net; see .../trial_placed/parasitics/SS.log
    PASS  structure    7 of 7 items passed, 61 s
    PASS  equiv        6 of 6 items passed, 135 s
    PASS  crossings    4 of 4 items passed, 258 s
    PASS  rtl          6 of 6 items passed, 308 s
    PASS  gatesim      24 of 24 items passed, 446 s

The spares pass the proofs against the RTL, the structure check and the
gate-level bench as placed. ``constrained`` cannot run before routing, since
it extracts the routed nets, so the constraints of this placement were judged
by the early sign-off (``make early``), which passed ``constrained`` (19 of
19), ``sdc``, ``exceptions`` and ``placement``. The equivalence check of the
flow (``make equivalence``) found the placed netlist with its spares equal to
the RTL.

The clock tree stage ran with the spare flops unmarked and every other spare
marked don't-touch, as R13-1 asks, and hung all 105 spare flops on ungated
leaves (floorplan check ``spare clocks`` in leaf mode on the tree's database).

Routed sign-off
---------------

The whole sign-off of r22 failed, and was stopped after ``macros``::

    FAIL  equiv        5 of 6 items passed, 860 s
            fail registers: 18 of 15027 registers' next states differ from the synthesised netlist:
            u_port0.check_hit[0], u_port0.check_hit[10], u_port0.check_hit[11], u_port0.check_hit[1],
            u_port0.check_hit[2] and 13 more
    ERROR power        0 of 1 items passed, 907 s
            error run: the workload test=virus fails on the final netlist: BENCH FAIL watchdog: ...
    ERROR ir           0 of 1 items passed, 907 s
    FAIL  rtl          5 of 6 items passed, 1299 s

``lock``, ``size``, ``design``, ``structure``, ``bench``, ``coverage``,
``crossings``, ``placement``, ``grid``, ``lvs``, ``parasitics``,
``electrical``, ``slack``, ``corners`` and ``macros`` passed. The 18 registers
are ``u_port0.check_hit[0..11]`` and bits 43, 54 and 63 of
``u_port0.lookup_request`` and ``u_port0.check_request``. The placed trial had
proved them, so the change came in the clock tree stage.

Cause
-----

The scan order moves the chain's end to its new last flop. The first version
found the buffer between the old last flop and ``scan_out`` and moved that
buffer's input. In chains 1, 2 and 4 the old last flop's output first passed
a slew buffer (``load_slew15841``, 19 pins) that also fed functional loads, and
that buffer was moved, so its functional loads were driven from another flop.

Fix
---

* Only the port buffer, which drives ``scan_out`` alone, moves to the new
  last flop. A buffer before it stays where it is (commit ``debe212``).
* The stage records, before it reconnects anything, the cell pin or port that
  drives every input pin (through buffers) except the chain flops' scan
  inputs, and every output port except ``scan_out``, and fails if any of them
  changes. With the first version's end handling put back in a scratch copy,
  the stage stopped as it must::

    Error: cts.tcl, 107 scan order changed the source of 62 pins besides the chains:
    _059587_/A _059598_/A _059605_/A _061250_/A2 _061250_/A3 ...

  With the fix the stage reports ``scan order: 202781 pins and ports keep
  their sources``. Run r23 built the fixed flow from a fresh clone, and its
  routed trial passed ``equiv`` and ``rtl``.

The same base stitched by position
----------------------------------

To separate the scan order's effect from that of the spares and the new RTL,
run r22n built r22's placement on through the flow with the scan order left
out of the clock tree stage, in a scratch clone. Against the fixed order of
r23:

=================================== ============== =============
Figure (flow's own timer)           r22n, by place r23, by leaf
=================================== ============== =============
Steps to a leaf over 2 ps later     2,231          162
Scan wire between flops             31.3 mm        31.5 mm
Hold buffers on scan inputs         295            42
Hold buffers in all                 1,060          881
Repair buffers                      2,208          1,309
Standard cells                      65,779         64,687
Setup, SS                           +49.6 ps       +41.3 ps
Hold, FF                            +5.1 ps        +5.3 ps
Global-route overflow (first pass)  6 edges        6 edges
=================================== ============== =============

Not run
-------

r22's sign-off was stopped after ``macros``, so ``routing``, ``drc``,
``mutants``, ``exceptions``, ``clocks``, ``constrained``, ``sdc`` and
``goals`` were not run on it, because its database was being replaced. Run r22n had no sign-off.
