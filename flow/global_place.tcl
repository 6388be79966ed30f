source flow/config.tcl
load_stage 4_pdn

# Timing-driven placement weights nets by slack but keeps none of its own trial repairs. Kept, they
# were 3,965 buffers and inverters chosen under ideal clocks (769 of them on scan_en), and the
# repairs behind the tree did without all but a few of them.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

save_stage 5_global_place
