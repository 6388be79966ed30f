r09: whole sign-off of the sweep admission change
===================================================

The RTL change after the freeze (commit ``ce3624c``, see
``rtl_freeze.rst``) admits a port's miss during a sweep only while the miss
queue can take it. That commit was cloned into a fresh folder with an empty
``build/`` and ``make signoff`` was run. The bench case
``sweep_full_queue_retry`` was not yet in that commit.

Result
------

::

    FAIL  gatesim      22 of 24 items passed, 1616 s
            fail synth/test=reset_axi: fails from seed1, seed2, ones: BENCH FAIL 1 errors in +test=reset_axi, first: requests not taken during a register-port reset
            fail final/test=reset_axi: fails from seed1, seed2, ones: BENCH FAIL 1 errors in +test=reset_axi, first: requests not taken during a register-port reset
    SIGNOFF FAIL spindletree_mmu (not signed off): 27 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, with the outline goals unchanged.

Cause and fix
-------------

The register-port reset run writes ``INV_COMMAND`` (invalidate-all) under
heavy miss traffic and pulls ``rst_axi_n`` 12 cycles later. It then required
at least four requests to be taken during the 4-cycle register-port reset.
A command whose address and data were both taken still takes effect, so an
invalidation sweep starts with the miss queue nearly full. With the change,
misses then wait in their ports, as the interface specification requires,
and request ready falls. In the netlist simulations fewer than four requests
were taken in the pulse, and in the RTL simulation just enough were.

The check was stronger than the specification. In the first round, the one
with the command, the run now accepts ports that take too few requests only
if ``STATUS`` shows the invalidation under way after the reset. The other two
rounds keep the original check. With the new condition inverted, the netlist
simulation of ``reset_axi`` failed at cycle 546 in both seeds, so the branch
is reached and reads the sweep as busy. ``signoff run --only gatesim`` on the
same netlists then passed (24 of 24).

Figures
-------

=================================== ============ ============
Figure                              r07          r09
=================================== ============ ============
Cells at synthesis                  59,477       59,817
Placed cells                        71,735       71,258
Setup, func SS                      +77.0 ps     +128.1 ps
Hold, FF (worst of both modes)      +9.4 ps      +13.3 ps
Clock skew                          35.1 ps      41.4 ps
IR drop VDD / VSS                   1.78% /      1.78% /
                                    1.05%        1.06%
Virus power                         33.9 mW      34.0 mW
Mutants, all / control              26 of 30,    29 of 30,
                                    16 of 20     20 of 20
=================================== ============ ============

The worst setup path moved from a walker's context-address add into the
memory port to the miss queue's drain-walker select (``port`` to
``drain_walker``), and the worst hold to a walk-cache tag SRAM write-data pin
at FF in both modes. The thinnest input hold, at ``axi_wstrb[0]`` in shift
mode, is no longer the worst hold.
