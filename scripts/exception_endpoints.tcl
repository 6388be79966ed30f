source flow/config.tcl
read_physical
read_libraries SS
read_db $results/12_final.odb
set ::clock_tree_built 1
set mode $::env(MODE)
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

proc count_endpoints {pins delay} {
    llength [find_timing_paths -from [get_ports $pins] -path_delay $delay -group_path_count 1000000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint]
}

# RESET PINS
foreach pin {rst_n rst_axi_n} {
    puts "$mode $pin setup endpoints [count_endpoints $pin max]"
    puts "$mode $pin hold endpoints [count_endpoints $pin min]"
}

# CASE ANALYSIS
# The constants are taken off so that the pins' fanout is timed and counted.
foreach pin {scan_en test_mode} {
    unset_case_analysis [get_ports $pin]
    set_input_delay 0 -clock clk [get_ports $pin]
}
foreach pin {scan_en test_mode} {
    puts "$mode $pin case endpoints [count_endpoints $pin max]"
}
