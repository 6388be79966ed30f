source flow/config.tcl
load_clocked_stage 10_detail_route
read_spef $results/10_detail_route.spef

# REPAIR ON EXTRACTED WIRES
run_hook eco_repair

extract_parasitics -ext_model_file $rc_rules
write_spef $results/11_eco.spef
read_spef $results/11_eco.spef
report_stage 11_eco
save_stage 11_eco
