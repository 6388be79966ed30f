source flow/config.tcl
set threads 4
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# MODE
# The function views keep their first names. Every other mode carries its name in the file and
# library names.
set mode func
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne ""} {
    set mode $::env(VIEW_MODE)
}
set mode_sdc constraints/$mode.sdc
if {![file exists $mode_sdc]} {
    error "views: no constraints for mode $mode ($mode_sdc)"
}
set view_name ${design}_$corner
if {$mode ne "func"} {
    set view_name ${design}_${mode}_$corner
}

read_physical
read_libraries $corner
read_db $results/12_final.odb

# CONSTRAINTS WITHOUT DRIVERS
# The timing model would add the clock port's driving cell into every arc, which makes hold at
# the next level look better than it is, so the views are timed without the driving cells.
set source [open $mode_sdc]
set text [read $source]
close $source
set sdc $view_dir/views_[string range $view_name [string length $design]+1 end].sdc
set out [open $sdc w]
set removed 0
foreach line [split $text "\n"] {
    if {[string match set_driving_cell* $line]} {
        incr removed
    } else {
        puts $out $line
    }
}
close $out
if {$removed == 0} {
    error "views: $mode_sdc has no set_driving_cell line to remove"
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $results/12_final.spef

# VIEWS
write_timing_model -library_name $view_name -cell_name $design $view_dir/$view_name.lib
if {$corner eq "SS"} {
    write_sdc $view_dir/${design}_$mode.sdc
}
if {$mode eq "func" && $corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
