r18: clock tree cells and the routed ECO's hold margin
======================================================

Run r16 (``runs/r16_outline.rst``) left two figures too thin to release: hold
at FF read +0.3 ps at sign-off, and the project's skew check read 83.6 ps
against the 80 ps limit. Run r17 is r16 with clock gates of eight bits
(``runs/c01_clock_gate_grain.rst``).

Hold
----

The routed ECO aimed at 2 ps, and sign-off read hold 3.0 ps below the layout
timer on r16 (1.9 ps on r10). The ECO's margin is now 5 ps. In r18 the routed
database read -4.2 ps before the ECO, and two ECO rounds brought it to
+5.1 ps with 1,417 hold buffers in all, against 1,132 in r17.

Skew
----

The tree builder chose among BUFx4, BUFx8, BUFx12 and BUFx16f. In r16 one
level-6 BUFx4 (``clkbuf_6_40__f_clk``) took 88.5 ps on routed wires and made
``u_miss_path.u_walk_cache.data_write_data[63]`` the latest register at
320.0 ps, 83.6 ps after the earliest clock pin. On placement wires the builder
had read that tree at 17 ps and warned that routing may add 24 ps. The skew
of a run then depends on which branch gets a weak buffer far from its leaves:
r17 read 71.3 ps with the same settings, and the same flow with only the ECO
margin changed read 71.3 ps again.

Without BUFx4 the tree has 214 cells instead of 298, and the project's check
reads 57.8 ps over all 14,935 register and macro clock pins at SS (registers
alone 47.2 ps). The latest pin is the fault buffer's read clock at 288.0 ps,
a macro leaf, and the earliest a register of port 3 at 230.1 ps.

============================ ========== ========== ==========
Figure                       r16        r17        r18
============================ ========== ========== ==========
Placed cells                 64,976     63,808     63,846
Clock tree cells             297        298        214
Hold buffers                 1,461      1,132      1,417
Repair buffers               2,043      1,394      1,466
Cells and macros (um2)       18,532     18,419     18,367
Utilization                  47.8%      47.5%      47.4%
Setup, flow (ps)             +41.1      +46.7      +54.2
Hold, flow (ps)              +3.3       +2.3       +5.1
Skew, own check (ps)         83.6       71.3       57.8
Overflow (edges)             5          24         25
============================ ========== ========== ==========

Die and core are those of r16 in all three. The router ended every run with
no markers. The sign-off figures of r18's layout are those of run r19, which
built it again from a fresh clone, byte for byte the same DEF
(``runs/r19_release.rst``).
