source flow/config.tcl
set threads 4
set mode $::env(PORTS_MODE)
set corner $::env(PORTS_CORNER)
set out_dir $::env(RECORD_DIR)
file mkdir $out_dir

# ONE CORNER
read_physical
read_libraries $corner
read_db $results/12_final.odb

# PARASITICS
# The timing views are written from the flow's own extraction, so the flat figures beside them
# come from the same file.
set spef $results/12_final.spef
if {![file exists $spef]} {
    error "port timing: no $spef"
}
read_spef $spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef

set out [open $out_dir/${mode}_$corner.tsv w]
puts $out [join [list corner $corner] \t]
puts $out [join [list mode $mode] \t]
puts $out [join [list parasitics flow $spef] \t]

# CLOCK PORT
# The driving cell in front of clk delays every clock edge at the pin. Its late and early share
# is read off one path through each edge's clock network, and its slew off the port.
proc clock_pin_delay {side} {
    set path [lindex [find_timing_paths -path_delay $side -to [all_outputs] -group_path_count 1] 0]
    if {$path eq ""} { error "port timing: no $side path to an output" }
    with_output_to_variable text [list report_checks -path_delay $side -to [get_property $path endpoint] -format full_clock_expanded -digits 3]
    if {![regexp {\n\s+(-?[0-9.]+)\s+-?[0-9.]+ \^ clk \(in\)} $text -> delay]} {
        error "port timing: no clk (in) line in the $side report"
    }
    return $delay
}
set late [clock_pin_delay max]
set early [clock_pin_delay min]
puts $out [join [list clock_pin clk $late $early [get_property [get_ports clk] slew_max_rise] [get_property [get_ports clk] slew_min_rise]] \t]
foreach clock [all_clocks] {
    puts $out [join [list clock [get_full_name $clock] [get_property $clock period]] \t]
}

# PORTS
# For every port its worst late and early path: slack, arrival at the pin, and the period of the
# capturing clock. Inputs also give their slews at the pin.
proc worst_path {side args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    return $worst
}

# An output's figure is its arrival, so take the latest (or earliest) path to it. Slack would pick
# by the reconvergence credit against the reference register, which differs by launching register.
# Paths that start at a port are left out. In shift mode the reset pins reach the gated ready and
# valid outputs through logic, bounded only by their maximum delay, and the model gives those
# paths a combinational arc of their own.
proc extreme_path {side args} {
    set chosen ""
    foreach path [find_timing_paths -path_delay $side {*}$args -group_path_count 50 -endpoint_path_count 50 -unique_paths_to_endpoint] {
        if {[get_property [get_property $path startpoint] is_port]} continue
        set arrival [get_property $path arrival]
        if {$chosen eq "" || ($side eq "max" ? $arrival > [get_property $chosen arrival] : $arrival < [get_property $chosen arrival])} {
            set chosen $path
        }
    }
    return $chosen
}

set unconstrained 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name eq "clk" || $direction ni {input output}} continue
    foreach side {max min} {
        if {$direction eq "input"} {
            set path [worst_path $side -from $port]
        } else {
            set path [extreme_path $side -to $port]
        }
        if {$path eq ""} {
            puts $out [join [list none $name $direction $side] \t]
            incr unconstrained
            continue
        }
        set points [get_property $path points]
        set point [lindex $points [expr {$direction eq "input" ? 0 : "end"}]]
        set clock [get_property $path endpoint_clock]
        set period [expr {$clock eq "" ? 0 : [get_property $clock period]}]
        set clock_name [expr {$clock eq "" ? "-" : [get_full_name $clock]}]
        set slew [expr {$direction eq "input" ? [get_property $port slew_$side] : 0}]
        puts $out [join [list port $name $direction $side [get_property $path slack] [get_property $point arrival] \
            $period $clock_name $slew [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
    }
}
puts $out [join [list end $unconstrained] \t]
close $out
