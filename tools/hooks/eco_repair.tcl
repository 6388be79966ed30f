# ROUTED REPAIR
# Each round of repair_routed_timing sizes and buffers what still misses, routes the touched nets
# again and extracts anew. A round that loses slack is taken back.
# Where the settings ask for area recovery, the first round gives setup slack above the recovery
# margin back for area, and that margin is the round's setup aim.
set_extraction_rules_file $rc_rules
set recovery {}
set setup_aim $eco_setup_margin
if {$eco_recover_area} {
    set recovery -recover
    set setup_aim $eco_recover_margin
}
repair_routed_timing {*}$recovery -rounds $eco_rounds -setup_margin $setup_aim -hold_margin $eco_hold_margin \
    -hold_args [list -hold_missed_only] \
    -extract_args [list -ext_model_file $rc_rules]

# MARKERS AND WIRING
set violations [finish_route]
puts "router violations left: $violations"
check_wiring
