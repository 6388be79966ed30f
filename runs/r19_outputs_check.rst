r19: first release run of release 1.1
=====================================

Run r19 was ``make signoff`` from a fresh clone of commit ``f2a44f1`` with an
empty ``build/``. Its routed DEF is byte for byte that of run r18. The
sign-off command ended::

    SIGNOFF PASS spindletree_mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` then ran the project's own checks on the same database, and
one of them failed::

    not registered: req0_ready: driven by _089480_ (AO21x1_ASAP7_75t_L)
    not registered: req1_ready: driven by _089478_ (AO21x2_ASAP7_75t_L)
    outputs-registered: 534 of 536 outputs from a flop (18 through a reset gate), farthest flop 213.8 um from axi_rdata[17], on 12_final: FAIL

Make stopped at that check, so the floorplan check did not run in r19. Run by
hand on the same database afterwards, it passed.

Cause
-----

``req0_ready`` leaves its port's ``req_ready_q`` flop through one gate that
also takes the reset: ``INV(AO21(OR2(u_core_reset.second, test_mode),
NAND2(rst_n, test_mode), QN))``. The AO21 and both of its reset inputs come
from synthesis, which folded the reset's ``test_mode`` select into the gate.
In release 1.0 timing-driven placement had rebuilt that cone as an AND2 of
the flop and a buffered reset, which the check knew. Since placement keeps
none of its repairs (``runs/r15_repair_buffers.rst``), synthesis's form
reaches the final netlist. The check accepted only a two-input AND, NAND, OR
or NOR gate with one flop input and one reset input.

The output is registered in the sense that the check exists for: one flop
feeds it, and every other input of its gate is a reset signal, static in each
mode. The check now accepts one gate of any kind whose inputs are one flop and
otherwise only reset signals. On r19's database it then reads::

    outputs-registered: 536 of 536 outputs from a flop (20 through a reset gate), farthest flop 213.8 um from axi_rdata[17], on 12_final: PASS

``make checks-faults`` still catches its injected fault (a NAND2 joining two
flops before ``xlt0_pa[3]``). At ``12_final`` the fault netlists had carried
the fill cells, which the simulator does not know, so the scan fault failed
to compile rather than failing the shift. The fault script now leaves fill and
taps out, as the chain script already did, and all five injected faults are
caught at ``12_final``.

``make signoff`` now runs every own check with ``make -k``, so one failure no
longer hides the others. Run r20 repeats the release run on the fixed checks.
