source flow/config.tcl
load_clocked_stage 8_cts

# CAPACITY
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# ROUTE
global_route -congestion_report_file $reports/9_global_route.congestion.rpt -congestion_iterations 100

# REPAIR ON ROUTED WIRES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_setup failing
repair_hold
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/9_global_route.incremental.rpt

estimate_parasitics -global_routing
report_stage 9_global_route
save_stage 9_global_route
