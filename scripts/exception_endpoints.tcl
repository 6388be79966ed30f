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

# TIMED SCAN ENABLE
# Shift mode times scan_en with the held pins' window.
set constant {scan_en test_mode}
if {$mode eq "shift"} {
    set constant {test_mode}
    foreach delay {max min} {
        set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1000000 \
                       -endpoint_path_count 1 -unique_paths_to_endpoint]
        set worst none
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq "none" || $slack < $worst} { set worst $slack }
        }
        puts "$mode scan_en input delay $delay endpoints [llength $paths] worst slack $worst"
    }
}

# CASE ANALYSIS
# The constants are taken off so that the pins' fanout is timed and counted.
foreach pin $constant {
    unset_case_analysis [get_ports $pin]
    set_input_delay 0 -clock clk [get_ports $pin]
}
foreach pin $constant {
    puts "$mode $pin case endpoints [count_endpoints $pin max]"
}
