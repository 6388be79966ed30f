# COMPACT DERIVATIVE
# Settings of the compact derivative: the same netlist at 850 MHz in a slot of the base's aspect
# whose die is at most 80% of the base's. The make rules of the derivative's build folder name this
# file, and flow/config.tcl reads it after its own settings, so that only these differ.

# FLOORPLAN
# The core holds the derivative's own placed cell area, as its last routed run measured it with
# taps and spares, plus the macros at 60% utilization. The slot sets 60%; the specification's
# 48% is the base's.
set placed_cell_area 10850.0
set utilization 0.60
# The slot's die, at most 80% of the base's 39,609 um2
set die_area_max 31690.0

# The macro row without the register column: both second-level pairs back to back and the
# walk-cache stacks at the east end, three channels. The register files hang under the row.
set macro_row compact
set row_masters {fakeram_256x128 4 fakeram7_128x64 2}
set row_channels 3
set port_bands whole

# PLACEMENT
# Rows are half full on average, against about a third in the base, so global placement spreads
# the cells further to keep the hottest gcells east of pair 1's channel below capacity.
set place_density 0.55

# FLOORPLAN CHECK
# The final database must fill 59.5% to 60.5% of the core. Before the tree, hold repair and sizing,
# which add 100 to 220 um2, the placed database is held only to the ceiling.
set utilization_floor 0.595
set utilization_ceiling 0.605
# Pins: at least 2.5 M4 tracks a pin over every stretch of 5 um or more of every edge.
set pin_tracks_min 2.5
set pin_stretch 5.0

# ROUTED ECO
# No area recovery: the utilization window is two-sided and was sized from the unrecovered area.
set eco_recover_area 0
