# LARGE-TLB DERIVATIVE
# Settings of the large-TLB derivative: the revision 1.3 netlist with a second-level TLB of eight
# 256x128 macros, at 850 MHz and the specification's 48%. The make rules of the derivative's build
# folder name this file, and flow/config.tcl reads it after its own settings, so that only these
# differ.

# FLOORPLAN
# The core holds the derivative's own placed cell area plus its sixteen macros at 48%.
set placed_cell_area 11200.0
set macro_area 13353.0

# One row of the eight second-level macros in four pairs by way, four channels. The register files
# and the walk cache hang under the row.
set macro_row large_tlb
set row_masters {fakeram_256x128 8}
set row_channels 4
set walk_cache_place east
set wc_edge_strip 14.0

# Four port bands of a set height from the south edge; the memory-port pins run from the top band
# to the row's halo at no less than 2.5 tracks a pin.
set port_bands fixed
set port_band_height 29.5

# Each port's cells are held in its band during global placement (flow/global_place.tcl). On the
# revision 1.4 netlist the placer put port 0's logic over port 1's pins without them.
set port_regions 1

# FLOORPLAN CHECK
# The final database must fill 47.5% to 48.5% of the core, the placed one no more than 48.5%.
set utilization_floor 0.475
set utilization_ceiling 0.485
set pin_tracks_min 2.5
set pin_stretch 5.0

# ROUTED ECO
# No area recovery: the utilization window is two-sided and was sized from the unrecovered area.
set eco_recover_area 0
