source flow/config.tcl

# SHIFT-MODE HOLD
# The routed repair works in function mode. In shift mode the register port's inputs count from
# the core clock's mean arrival, while its registers sit behind the register-port clock gate and
# its own tree, so a derivative whose gated tree comes later can miss hold there. This stage
# repairs hold on the routed wires against the shift constraints, with the routed hold margin.
read_views $::corners
read_db $results/11_eco.odb
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
source $platform/setRC.tcl
set_dont_use $::dont_use
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $results/11_eco.spef
report_tns -min

run_hook eco_repair

extract_parasitics -ext_model_file $rc_rules
write_spef $results/11_eco_shift.spef
read_spef $results/11_eco_shift.spef
report_tns -min
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/11_eco_shift.hold.txt
save_stage 11_eco_shift
