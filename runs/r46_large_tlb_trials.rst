r46 to r49: the large-TLB derivative's floorplan and walk-cache position
=======================================================================

Runs r46 to r49 took the revision 1.3 RTL with the derivative's second-level
TLB (``design_large_tlb.json``), synthesized at 1,176 ps (59,705 cells, 15,034
registers, 21,944 um2 with the sixteen macros), through the derivative's
floorplan at 850 MHz (``constraints/func.sdc``, ``flow/large_tlb.tcl``). Scan
flops, clock gates, OCV derates and uncertainty were in from the first stage.
The timing figures are the layout tool's, at SS for setup and FF for hold.
Congestion comes from ``make large-congestion-map`` (pictures
``runs/r46_congestion.png`` and ``runs/r47_congestion.png``), whose router is
the picture tool's and not the flow's, and the figures by channel were read
from the same gcell grid over each channel's rows above the row's lower edge.
Net lengths are half-perimeters after global route
(``scripts/net_lengths.tcl``): the 1,024 read-data nets of the eight
second-level macros and the memory port's 256 response nets.

Outline and macro row
---------------------

The outline came from the plan's 11,200 um2 of placed cells and the 13,353
um2 of macros at 48% and aspect 1.3: core 198.342 x 257.850 um (51,142 um2),
die 200.502 x 260.010 um (52,132 um2, aspect 1.297). The row of eight
second-level macros with four channels needs 197.76 um, so at this cell area
the area, not the row, sets the width, by 0.6 um.

The eight macros stand in four pairs by way (bank 0 mirrored, bank 1
upright, both pin edges facing the pair's channel of 16.15 um), neighbouring
pairs back to back with joints at x = 50.7, 100.3 and 149.8 um. The layout
tool's macro placement rounds an origin to its own grid and put way 1 of bank
0 onto the back of way 0 of bank 1 in the first floorplan, which stopped on
the overlap; the floorplan now moves such a macro east a site at a time. The
fault buffer hangs under the first joint (41.8 to 59.6 um, 28 um deep) and
the miss queue under the centre joint (93.7 to 106.8 um, 16.8 um deep), each
pair back to back with its pins facing rows. The two walk-cache stacks stand
back to back with their pins facing out, 43.2 um deep under the row.

Port bands are 29.5 um each (119.08 um together), so the 439 memory-port
pins run from 119.1 um to the row's halo at 173.9 um, 2.59 tracks a pin at
their densest 5 um, against the 2.5 asked. The first spare-cell stage stopped
where two grid points beside the fault buffer found no free rows within 10 um
(the spare step now looks 20 um for a grid point inside a hung macro), and
the second put two clusters on the same rows beside the walk cache, which
legalization refused (each placed cluster is now an obstacle for the next).
Neither change moves a cluster of the base or the compact derivative, whose
final DEFs were rebuilt to their checksums after it (``1adcfc86`` in r49's
check folder, ``584d8c22``).

Walk-cache position (r46, r47)
------------------------------

r46 hangs the walk cache under pair 3 as far east as the 14 um strip of rows
beside the memory-port pins allows (150.98 to 184.42 um), which closes pair
3's channel from below. r47 moves it west until its east halo meets the west
edge of pair 3's channel (132.14 to 165.58 um), so that channel opens
downward and pair 2's keeps 14 um of its mouth.

============================================ ================ ================
Figure after global route                    r46 under pair 3 r47 west
============================================ ================ ================
Edges over the derated capacity, first pass  5                39
Edges over the derated capacity after repair 2                33
Port 3's band, gcells at 90% or more         92               218
Port 3's band, 95th percentile usage         80.6%            82.4%
Channel 1, 95th percentile usage             86.5%            78.4%
Channel 2, 95th percentile usage             86.1%            73.0%
Channel 3, 95th percentile usage             51.4%            54.1%
Setup at SS (core clock)                     +71.9 ps         +89.7 ps
Hold at FF                                   +4.2 ps          +4.2 ps
Second-level read nets                       32,210 um        27,519 um
Memory response nets, from the pins          397.1 um         407.6 um
Movable cell area                            10,629 um2       10,626 um2
============================================ ================ ================

r47 shortens the read nets by 15% and gains 17.7 ps, but its walk cache
stands over the miss path's centre, and the congestion map shows the cells
crowding under its bottom edge and into port 3's band (33 edges over the
derated capacity against 2). r46 already meets setup with +71.9 ps, so its
routability was taken: the walk cache stays under pair 3.

Placement by port band
----------------------

From the first placement on, each port's cells lie in its own pins' band,
port 0 southmost (``doc/large_tlb_floorplan.png``); see run r45 for the
released layouts.

Not checked here
----------------

The two trials were judged at global route only. The picture tool's router
is not the flow's, so its usage by gcell is indicative.
