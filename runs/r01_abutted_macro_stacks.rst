r01: abutted macro stacks
=========================

The first run through clock tree, global route and detailed route started
from the placement with the fault buffers, the miss queue and the walk cache
stacked edge to edge. Global routing ended without overflow (six gcell edges
over the adjusted capacity, all with free tracks), and the clock tree gave
17 ps of skew at 243 to 260 ps of latency. Detailed routing converged in five
iterations but left markers at the macro joints, two of which stayed to the
end::

    violation type: Metal Spacing
        srcs: inst:u_miss_path.u_fault_buffer.u_high.u_macro inst:u_miss_path.u_fault_buffer.u_low.u_macro
        bbox = (50.7710, 198.2080) - (58.9310, 198.2400) on Layer M4
    violation type: Metal Spacing
        srcs: net:_014241_ inst:u_miss_path.u_walk_cache.g_way\[0\].u_tag.u_macro
        bbox = (141.4710, 204.6240) - (141.4950, 204.6720) on Layer M4

Cause
-----

The register files and SRAMs carry M4 pins and obstructions right up to their
top and bottom edges. Two abutted macros therefore break M4 spacing between
themselves, and the router warned that two pins in the top corner of the lower
walk-cache macros could only be entered too near the obstruction of the one
above them.

Fix
---

The floorplan now leaves ``stack_gap`` (1 um) between stacked macros in the
register column and in both walk-cache stacks. The gap lies inside the halos,
so it adds no rows. The register column grows by 3 um downward, which stays
clear of the port bands.

======================== ======= =======
Figure                   r01     r02
======================== ======= =======
Router markers left      2       0
WNS at SS, extracted     +51 ps  +140 ps
Hold at FF, extracted    +3.4 ps +13.9 ps
======================== ======= =======

The slack change between the two runs comes mostly from the ECO stage, which
r01 did not reach, and partly from an RTL update that landed between them.
