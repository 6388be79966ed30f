# ROUTED REPAIR
# Each round of repair_routed_timing sizes and buffers what still misses, routes the touched nets
# again and extracts anew. A round that loses slack is taken back.
set_extraction_rules_file $rc_rules
repair_routed_timing -rounds $eco_rounds -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -hold_args [list -hold_missed_only] \
    -extract_args [list -ext_model_file $rc_rules]

# MARKERS AND WIRING
set violations [finish_route]
puts "router violations left: $violations"
check_wiring
