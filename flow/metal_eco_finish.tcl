# METAL-ONLY ECO, FINAL DATABASE
# The spliced DEF becomes the ECO's final database, with the base's don't-touch marks on the
# spares and their tie nets, its netlist, constraints and parasitics.
source flow/config.tcl
read_views $::corners
read_def $results/11_metal_routed.def
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_*_tie_* [$net getName]]} { $net setDoNotTouch 1 }
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $::signal_layers -clock $::clock_layers

save_stage 12_final
write_verilog -remove_cells [concat $tap_cell $filler_cells] $results/12_final.v
write_sdc $results/12_final.sdc

extract_parasitics -ext_model_file $rc_rules
write_spef $results/12_final.spef
read_spef $results/12_final.spef
report_stage 12_final
