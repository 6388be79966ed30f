# ROUTED REPAIR
# Setup and limits first with the flow's cells, then hold with the delay cells freed. The caller
# fixes every start cell, and no start buffer is taken out, so the repair only adds and sizes.
set_extraction_rules_file $rc_rules
set repair_options [list -skip_cell_moves -skip_buffer_removal]
repair_routed_timing -rounds $eco_rounds -setup_margin $eco_setup_margin -skip_hold \
    -repair_args $repair_options -extract_args [list -ext_model_file $rc_rules]
unset_dont_use [get_lib_cells $hold_cells]
repair_routed_timing -rounds $eco_rounds -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -hold_args [list -hold_missed_only] -repair_args $repair_options \
    -extract_args [list -ext_model_file $rc_rules]
set_dont_use [get_lib_cells $hold_cells]

# MARKERS AND WIRING
set repair_violations [finish_route]
puts "router violations left: $repair_violations"
check_wiring
