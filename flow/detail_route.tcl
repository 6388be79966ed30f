source flow/config.tcl
load_clocked_stage 9_global_route

# ROUTE
detailed_route -output_drc $reports/10_detail_route.drc.rpt -verbose 1
run_hook detail_route_finish

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $rc_rules
write_spef $results/10_detail_route.spef
read_spef $results/10_detail_route.spef
report_stage 10_detail_route
save_stage 10_detail_route
