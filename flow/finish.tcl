source flow/config.tcl

# The routed database after the limit stage on the test-pin nets
load_clocked_stage 11_eco_electrical

# FILL
# Plain fillers only, since decaps placed after routing can break spacing to the wires.
filler_placement $filler_cells
connect_supplies
check_placement

# DATABASE
# Written before extraction, which drops the router's patches.
save_stage 12_final

# NETLIST AND CONSTRAINTS
write_verilog -remove_cells [concat $tap_cell $filler_cells] $results/12_final.v
write_sdc $results/12_final.sdc

# PARASITICS
extract_parasitics -ext_model_file $rc_rules
write_spef $results/12_final.spef
read_spef $results/12_final.spef
report_stage 12_final
