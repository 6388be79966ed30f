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

# GRADE
# Function-mode models and abstract come from the layout's own constraints, the 1 GHz grade's.
set mode_sdc constraints/$mode.sdc
if {$mode eq "func"} {
    set mode_sdc $flow_sdc
}
if {[info exists ::env(VIEW_SDC)] && $::env(VIEW_SDC) ne ""} {
    set mode_sdc $::env(VIEW_SDC)
}
if {![file exists $mode_sdc]} {
    error "views: no constraints for mode $mode ($mode_sdc)"
}
set constraints [file rootname [file tail $mode_sdc]]
set models [expr {$mode ne "func" || [file normalize $mode_sdc] eq [file normalize $flow_sdc]}]
if {!$models} {
    puts "views: $mode_sdc is not the layout's, so only its SDC is written"
}
# File names begin with the stem, the design's name or a derivative's; the cell stays the design.
set stem $design
if {[info exists ::env(VIEW_STEM)] && $::env(VIEW_STEM) ne ""} {
    set stem $::env(VIEW_STEM)
}
set view_name ${stem}_$corner
if {$mode ne "func"} {
    set view_name ${stem}_${mode}_$corner
}

read_physical
read_libraries $corner
read_db $results/12_final.odb

# The reference register is chosen from the clock arrivals, so the routed parasitics come first.
read_spef $results/12_final.spef

# CONSTRAINTS WITHOUT DRIVERS
# The timing model would add the clock port's driving cell into every arc, which makes hold at
# the next level look better than it is, so the views are timed without the driving cells.
# The copy also sources the view's own choice of reference register after the sign-off helper.
set source [open $mode_sdc]
set text [read $source]
close $source
set sdc $view_dir/views_${constraints}_$corner.sdc
set out [open $sdc w]
set removed 0
set helper 0
foreach line [split $text "\n"] {
    if {[string match set_driving_cell* $line]} {
        incr removed
        continue
    }
    puts $out $line
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
        puts $out "source scripts/reference_pin.tcl"
        incr helper
    }
}
close $out
if {$removed == 0} {
    error "views: $mode_sdc has no set_driving_cell line to remove"
}
if {[string match *at_mean_arrival* $text] && $helper != 1} {
    error "views: $mode_sdc calls at_mean_arrival but sources the helper $helper times, not once"
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# VIEWS
if {$models} {
    write_timing_model -library_name $view_name -cell_name $design $view_dir/$view_name.lib
}
if {$corner eq "SS"} {
    write_sdc $view_dir/${stem}_$constraints.sdc
}
if {$mode eq "func" && $models && $corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$stem.lef
}
