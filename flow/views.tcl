source flow/config.tcl
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

read_physical
read_libraries $corner
read_db $results/12_final.odb

# CONSTRAINTS WITHOUT DRIVERS
# The timing model would add the clock port's driving cell into every arc, which makes hold at
# the next level look better than it is, so the views are timed without the driving cells.
set source [open $flow_sdc]
set text [read $source]
close $source
set sdc $view_dir/views_$corner.sdc
set out [open $sdc w]
foreach line [split $text "\n"] {
    if {![string match set_driving_cell* $line]} {
        puts $out $line
    }
}
close $out
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $results/12_final.spef

# VIEWS
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
