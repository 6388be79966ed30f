r67: revision 1.5 laid out, and its bench case
==============================================

Revision 1.5 changes one line on each side of the register port's
``axi_clk`` logic in ``rtl/mmu_registers.sv``: ``write_lost`` and
``read_lost`` count the parts taken at the edge that sees the core reset
(``aw_held_next``, ``w_held_next``, ``ar_held_next``), not only the parts
held before it, and ``VERSION`` reads 0x00010005 (commit ``baa3630``).

The fault
---------

With ``rst_n`` sampled low at exactly three core edges (A, A + 1, A + 2;
B = A + 3) the internal reset is active at edges A + 2 to A + 4. When
A + 2 is not an ``axi_clk`` edge, A + 3 is the only ``axi_clk`` edge inside
it. A write part taken there was not yet held, so revision 1.4 did not mark
the write lost, and at the next ``axi_clk`` edge the core was out of reset.
A write whose other part came after release then formed its request after
release, was performed, and was answered OKAY. A read, or a write with both
parts, taken at that edge formed its request while the core was in reset,
which acknowledges with SLVERR, so those were answered as specified.

Bench
-----

The bench case ``shortest_core_reset_register_port`` in test ``reset_core``
(commit ``7005b1a``) resets the core for exactly three edges six times,
three times with A + 2 between ``axi_clk`` edges and three times on one. In
each phase it takes a write's address at the first ``axi_clk`` edge after
the internal reset asserts and its data after release, then the reverse,
then both parts and a read of ``VERSION`` at that edge. It checks from the
pins that each part was taken at the edge meant for it, and expects SLVERR,
read data 0 and each written register at its reset value. The case takes
129 cycles. The generic response check now demands SLVERR for a first part
taken at that edge, which it had left in its either-way window.

Log lines on revision 1.5 (Verilator, seed 1)::

    A + 2 between axi_clk edges, address in the reset and data after release: address taken at A + 3, data at A + 7, B at A + 3
    A + 2 between axi_clk edges, data in the reset and address after release: address taken at A + 7, data at A + 3, B at A + 3
    A + 2 between axi_clk edges, address, data and a read in the reset: address taken at A + 3, data at A + 3, B at A + 3
    A + 2 an axi_clk edge, address in the reset and data after release: address taken at A + 2, data at A + 8, B at A + 3
    A + 2 an axi_clk edge, data in the reset and address after release: address taken at A + 8, data at A + 2, B at A + 3
    A + 2 an axi_clk edge, address, data and a read in the reset: address taken at A + 2, data at A + 2, B at A + 3

On the revision 1.4 register file (``rtl/mmu_registers.sv`` of ``afcdac0``)
with the new bench, ``make bench TEST=reset_core`` fails with six errors,
all on the phase with A + 2 between ``axi_clk`` edges::

    ERROR cycle 25384: write at 010 open in a core reset answered 0, expected SLVERR
    ERROR cycle 25384: shortest_core_reset_register_port, A + 2 between axi_clk edges, address in the reset and data after release: write of 0000515f to 010 answered OKAY, expected SLVERR
    ERROR cycle 25392: shortest_core_reset_register_port, A + 2 between axi_clk edges, address in the reset and data after release, after the lost write: register 010 reads 0000515f, expected 00000000
    ERROR cycle 25406: write at 014 open in a core reset answered 0, expected SLVERR
    ERROR cycle 25406: shortest_core_reset_register_port, A + 2 between axi_clk edges, data in the reset and address after release: write of a5a5a000 to 014 answered OKAY, expected SLVERR
    ERROR cycle 25414: shortest_core_reset_register_port, A + 2 between axi_clk edges, data in the reset and address after release, after the lost write: register 014 reads a5a5a000, expected 00000000

On revision 1.5 all twelve runs of ``make bench`` pass (workload 3.4014
translations per ns in each window, hit latencies 4 and 9), and so do the
large-TLB derivative's second bench runs (``make large-tlb-bench``).

The window checks of the case were seen to fire: with the reset moved two
edges later the case reported 16 window errors, and with the phases swapped
6. The master stamps a take one cycle before the bench's monitor counts its
edge; the case's bounds rely on that order of two processes at one clock
edge in Verilator, and another simulator could shift them by one.

Layout
------

The three products were built from synthesis to GDS and views on a new
machine with an empty ``build/``, from the working tree of ``baa3630`` (the
layout reads no bench file), with the flow and settings of release 2.3.1,
side by side at 8 layout threads each, in about 20 minutes. The floorplan
check passes on the three final databases::

    base       PASS utilization: 47.90% of the core, target 48%; check_floorplan: all passed
    compact    PASS utilization: 60.04% of the core, window 59.5% to 60.5%; check_floorplan: all passed
    large-TLB  PASS utilization: 47.64% of the core, window 47.5% to 48.5%; check_floorplan: all passed

The final DEFs are ``35a06847...`` (base), ``ca6b526e...`` (compact) and
``2ef791f6...`` (large-TLB), written to the checksum files in ``b33ab7e``.
Sign-off's slack and electrical items alone
(``signoff run CONFIG --only slack,electrical -j 3``) pass on all four
configurations::

    spindletree_mmu_1ghz       setup_slack_ns=0.0535  hold_slack_ns=0.005534
    spindletree_mmu            setup_slack_ns=0.2295  hold_slack_ns=0.005534
    spindletree_mmu_compact    setup_slack_ns=0.091262 hold_slack_ns=0.00755
    spindletree_mmu_large_tlb  setup_slack_ns=0.071638 hold_slack_ns=0.008879

The layout timer's own figures on the base's final database at 1 GHz are
+49.45 ps setup (slow) and +10.2 ps hold (fast). The base's utilization rose
from 47.82% to 47.90% (18,560 um2 of standard cells) on the new netlist.

Each port's logic against its pins' band (``make port-bands
PORT_BANDS_STAGE=12_final``, and the same for each derivative): the base's
four medians now lie in their own bands (port 0 at 32.4 um in 1.1 to
32.7 um); the large-TLB derivative's do too; the compact derivative's port 3
median lies 5.8 um above its band, and its ports 0 to 2 lie in theirs. The
whole sign-offs are the release run's (``r68_release.rst``).
