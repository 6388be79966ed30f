source flow/config.tcl
load_stage 3_scan

# SUPPLY NETS
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Vertical M5 and M7 straps keep one pitch over the whole core. Horizontal M6 stays sparse because
# the east-west buses of the port bands need its tracks, and the M8 and M9 mesh carries the current.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2 - $m5_width}] \
    -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$m6_pitch / 2 - $m6_width}] \
    -pitch $m6_pitch -offset 0.5
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
    -pitch $m7_pitch -offset 1.0

# The bumps stand on a 50 um grid from the die's lower-left corner. The top straps are set so that
# a VDD strap runs 2.5 um before and a VSS strap 2.5 um after every bump centre, which also puts
# straps of both nets under the pads on the die's west and south edges.
set m8_offset [expr {fmod($bump_pitch + 2.5 - $core_margin, $m8_pitch)}]
set m9_offset [expr {fmod($bump_pitch + 2.5 - $core_margin, $m9_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
    -pitch $m8_pitch -offset $m8_offset -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
    -pitch $m9_pitch -offset $m9_offset -starts_with GROUND

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default via arrays break the V6 and V8 spacing rules, and these cut pitches pass the deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The SRAM supply pins run on M4, and the core's M5 straps cross them.
# The register files and the walk-cache stacks are narrow, so the core pitch leaves them one M5
# strap of each net and can leave a net without an M7 strap over them. Their own straps up to M7
# carry each macro's current straight to the M8 mesh.
define_pdn_grid -name narrow_macros -macro -cells {fakeregfile_32x46 fakeregfile_64x64 fakeram7_128x64} \
    -voltage_domains CORE -halo [list $macro_halo $macro_halo]
add_pdn_stripe -grid narrow_macros -layer M5 -width $m5_width \
    -spacing [expr {$macro_m5_pitch / 2 - $m5_width}] -pitch $macro_m5_pitch -offset 0.3
add_pdn_stripe -grid narrow_macros -layer M6 -width $macro_m6_width \
    -spacing [expr {$macro_m6_pitch / 2 - $macro_m6_width}] -pitch $macro_m6_pitch -offset 0.5
add_pdn_stripe -grid narrow_macros -layer M7 -width $m7_width \
    -spacing [expr {$macro_m7_pitch / 2 - $m7_width}] -pitch $macro_m7_pitch -offset 0.5
add_pdn_connect -grid narrow_macros -layers {M4 M5}
add_pdn_connect -grid narrow_macros -layers {M5 M6}
add_pdn_connect -grid narrow_macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid narrow_macros -layers {M7 M8}

define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo [list $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 4_pdn
