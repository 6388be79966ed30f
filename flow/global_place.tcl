source flow/config.tcl
load_stage 4_pdn

global_placement -timing_driven -density $place_density

save_stage 5_global_place
