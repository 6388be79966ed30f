r38 to r41: the compact derivative's port bands and placement
==============================================================

Runs r38 to r41 took the revision 1.3 RTL, synthesized at 1,176 ps
(59,121 cells, 15,028 registers), through the derivative's floorplan at
850 MHz (``constraints/func.sdc``). Each ran from synthesis in a folder of its
own with a copy of ``flow/compact.tcl`` that differed only in the settings
named below. Scan flops, clock gates, OCV derates and uncertainty were in
from the first stage. The timing figures are the layout tool's, at SS for
setup and FF for hold.

The congestion figures come from ``make congestion-map`` (pictures
``runs/r38_congestion.png`` to ``runs/r41_congestion.png``): the picture tool
reads the stage's DEF after global route and repair, routes it again with the
flow's layers and 25% capacity cut, and gives each gcell's usage. Its router
is not the flow's, so the edge counts over capacity are the flow's log and
the usage by band is the picture tool's. Net lengths are half-perimeters on
the database after global route (``scripts/net_lengths.tcl``): the memory
port's 256 response nets from the pins, the 256 nets that the pins' first
cells drive, and the 512 read-data nets of the four second-level macros.

Macro arrangement
-----------------

The register column leaves the row, and the row holds second-level pair 0,
pair 1 back to back with it, way 3 against the west walk-cache stack, and the
east stack, with three channels. The block has four register files, two of
the fault buffer (8.36 x 28 um) and two of the miss queue (6.08 x 16.8 um),
where the plan counted two. Four files side by side under one joint would
leave two of them facing each other across a gap too narrow for their pins,
so they hang in two back-to-back pairs: the fault buffer under the joint of
pair 0 and pair 1, the miss queue under the joint of way 3 and the west
walk-cache stack. Every file faces open rows. The first floorplan, with a
single miss-queue file placed, stopped on the overlap of the second.

Band layouts (r38, r39)
-----------------------

Both runs used the outline from the base's 850 MHz cell area (10,632 um2):
core 153.468 x 199.530 um, die 155.628 x 201.690 um (31,389 um2).

=========================================== ================ ================
Figure                                      r38 notched      r39 whole
=========================================== ================ ================
Band height                                 25.38 um         21.37 um
Placed utilization (floorplan check)        59.50%           59.54%
Edges over the cut capacity, first pass     13               18
Edges over the cut capacity after repair    9                8
Port 3's band, gcells at 90% or more        1,148            72
Port 3's band, 95th percentile usage        91.7%            80.0%
Port 2's band, gcells at 90% or more        20               5
Setup at SS after global route              +55.6 ps         +87.9 ps
Hold at FF after global route               +4.5 ps          +4.2 ps
Memory response nets, from the pins         427.9 um         418.0 um
Memory response nets, first cells onward    1,196.8 um       1,300.1 um
Second-level read nets                      10,873.7 um      10,842.4 um
Cells and macros after global route         18,483 um2       18,571 um2
East pins, fewest tracks a pin (5 um)       2.50             2.59
=========================================== ================ ================

Every edge over the cut capacity still had free tracks. In the notched layout
the fault buffer stands 16 um deep in port 3's band, and port 3's output
stage and its comparators crowd into the 9.6 um left beside it and the rows
above it (``runs/r38_congestion.png``). The whole bands are shorter but
unbroken, and port 3's band holds 72 hot gcells instead of 1,148. The read
nets are the same length within 0.3%, and the response nets within 9% (their
first cells sit a little further from the pins under the shorter bands).
Setup after global route is 32 ps better with whole bands. The notched layout
also put the memory port's pins above port 3's band top at 102.6 um, at
exactly 2.50 tracks a pin; the whole layout leaves them at 2.59.

The whole bands were taken. r39 was routed to the end: setup +97.2 ps and
hold +10.0 ps after the routed ECO, no router violation, skew 40.3 ps by the
own check, and 10,850 um2 of cells (18,585 um2 with the macros, 60.7% of that
core, over the 60.5% ceiling).

Placement density (r40)
-----------------------

Rows are half full on average, against about a third in the base, and
global placement at the base's target density of 0.62 left the south
corners and the rows west of the fault buffer empty while the rows east of
pair 1's channel, under the row where the walkers, the memory port and the
miss queue meet, ran hot (``runs/r39_congestion.png``). r40 lowered the
target density to 0.55 with everything else as r39.

=========================================== ================ ================
Figure                                      r39              r40
=========================================== ================ ================
Edges over the cut capacity, first pass     18               11
Edges over the cut capacity after repair    8                2
Port 3's band, gcells at 90% or more        72               19
East of pair 1's channel, under the row,    987 of 7,800     784 of 7,800
gcells at 90% or more
Setup at SS after global route              +87.9 ps         +33.6 ps
Cells and macros after global route         18,571 um2       18,502 um2
Second-level read nets                      10,842.4 um      10,962.8 um
=========================================== ================ ================

The wider spread costs setup on the long paths but leaves 54 ps of it at the
first placed trial's worst group, and it gives the router free capacity
where the first pass overflowed. The derivative takes 0.55.

Outline and the candidate (r41)
-------------------------------

At r39's 10,850 um2 of cells the 60% core would need a die of 31,757 um2,
over the slot's 31,690. The floorplan therefore takes the largest core that
fits (``die_area_max`` in ``flow/compact.tcl``): 154.170 x 200.340 um, die
156.330 x 202.500 um (31,657 um2, aspect 1.295). r41 is ``flow/compact.tcl``
as committed, built by ``make compact-finish``.

=========================================== =================
Figure                                      r41
=========================================== =================
Edges over the cut capacity, first pass     9
Edges over the cut capacity after repair    0
Port 3's band, gcells at 90% or more        22
Setup at SS after global route              +43.4 ps
Setup at SS after the routed ECO            +42.7 ps
Hold at FF after the routed ECO             +10.1 ps
Router violations                           0
Utilization, final (floorplan check)        59.98%
Placed standard cells                       64,714
Spare cells                                 1,386 in 99 clusters
Skew, own check                             59.4 ps (``clk``), 4.8 ps (``axi_clk``)
SLVT share                                  535 cells (0.8%)
Scan                                        16 chains of 939
East pins, fewest tracks a pin (5 um)       2.59
=========================================== =================

First placed trial
------------------

``make endpoint-groups GROUPS_STAGE=7_place`` on r38, before any repair
behind the tree, found 15 failing endpoints, worst -27.4 ps, total -123 ps::

    endpoints  worst_ps  tns_ps  from                       to
    4             -27.4     -63  u_miss_path.u_fault_buffer u_miss_path.u_miss_queue
    4             -13.5     -37  u_miss_path.u_memory_port  u_miss_path (walkers)
    4              -6.4     -15  u_port*.u_micro_tlb        u_port*.u_micro_tlb
    1              -5.4      -5  u_miss_path (walkers)      u_registers
    1              -1.6      -2  u_miss_path (walkers)      u_miss_path.u_miss_queue
    1              -1.5      -2  u_miss_path.u_miss_queue   u_miss_path.u_fault_buffer

Every group closed in the flow's repair after the tree, so no RTL change was
needed, as the plan requires of the derivative.

Sign-off items on r41 and the shift-mode hold stage (r42)
---------------------------------------------------------

``signoff run signoff/spindletree_mmu_compact.toml --only
placement,macros,grid,routing,power,ir,slack,clocks,electrical,goals`` on
r41 passed placement, grid, electrical, macros, power, routing and IR, and
failed one slack item::

    fail hold/shift/FF: -0.000963 ns (at least 0), axi_wdata[7] to u_registers.write_data[7]$_DFFE_PP_/D; 2 of 32568 endpoints miss

In shift mode the register port's inputs count from the core clock's mean
arrival (118.4 ps at FF, at a walker register), while ``u_registers`` sits
behind the register-port clock gate and its own tree (151.4 ps). The flow
repairs hold in function mode only, where those inputs count from the
register-port clock and keep their margin. In the base the gated tree came
out close to the mean and the thinnest shift-mode input kept +10.1 ps (r36).
The layout tool read 4 ends under 0 ps, 36 under 5 ps and 57 under 10 ps in
shift mode on r41, against none under 5 ps on the base.

``flow/eco_shift.tcl`` now follows the routed ECO in the derivative's folder:
it loads the routed database with the shift constraints and runs the routed
repair with the same 10 ps hold margin. In r42 it inserted 53 hold buffers and
resized 6 cells, and the worst shift-mode hold end at FF read +10.1 ps, with
no router violation. r43, built by ``make compact-finish compact-views``,
gave the same final DEF as r42.

IR on r41 at the virus (32.8 mW): VDD 1.91% and VSS 1.84%, within the 2.4%
limit with no strap added.

Not done
--------

The congestion maps come from the picture tool's router, not the flow's. No
trial moved the register files elsewhere under the row, and the notched
layout was not tried at 0.55.
