# ROUTED LIMIT REPAIR
# One round of repair on the extracted wires for the broken slew and capacitance limits, with no
# hold repair; the touched nets are routed again and the round is taken back if it loses slack.
set_extraction_rules_file $rc_rules
repair_routed_timing -rounds 1 -setup_margin $eco_setup_margin -skip_hold \
    -extract_args [list -ext_model_file $rc_rules]

# MARKERS AND WIRING
set violations [finish_route]
puts "router violations left: $violations"
check_wiring
