# Violating setup endpoints of a stage, grouped by the unit where each worst path starts and the
# unit where it ends, with the port slack by interface. A trial's RTL fixes are read off this list.
# The layout tool runs it from the project's root with STAGE (7_place, say) and GROUPS_OUT set.
# Before the tree the clocks are ideal and the parasitics are estimated from placement; from the
# tree on, the clocks are propagated. The flow's constraints are read as every stage reads them.
source flow/config.tcl
set threads 4
set stage $::env(STAGE)
set out_file $::env(GROUPS_OUT)
if {[regexp {^[0-7]_} $stage]} {
    load_stage $stage
} else {
    load_clocked_stage $stage
}
if {[regexp {^(10|11|12)_} $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# A unit is the instance path down to two levels (u_miss_path.u_l2_tlb), a port's interface is its
# name's stem (req, ret, xlt, mem, axi, irq, scan, clk_axi_en).
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        regexp {^([a-z]+)} $name -> stem
        if {$name eq "clk_axi_en" || $name eq "scan_en"} { return "port:$name" }
        return "port:$stem"
    }
    set parts [split $name .]
    if {[llength $parts] < 2} { return "top" }
    set unit [lindex $parts 0]
    if {[llength $parts] > 2 && [regexp {^u_} [lindex $parts 1]]} {
        append unit .[lindex $parts 1]
    }
    regsub {^u_port[0-9]} $unit {u_port*} unit
    return $unit
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
               -slack_max 0.0 -sort_by_slack]
set groups [dict create]
set total 0
foreach path $paths {
    set slack [get_property $path slack]
    set from [unit_of [get_property $path startpoint]]
    set to [unit_of [get_property $path endpoint]]
    set key [list $from $to]
    if {![dict exists $groups $key]} {
        dict set groups $key [list 0 $slack 0.0 [get_full_name [get_property $path startpoint]] \
                                  [get_full_name [get_property $path endpoint]]]
    }
    lassign [dict get $groups $key] count worst sum start end
    dict set groups $key [list [expr {$count + 1}] [expr {min($worst, $slack)}] [expr {$sum + $slack}] $start $end]
    incr total
}
if {$total == 0 && [sta::worst_slack -max] < 0} {
    error "endpoint groups: slack is negative but no violating path was found"
}

set out [open $out_file w]
puts $out "# Violating setup endpoints of $stage at SS, by start and end unit (worst path of each endpoint)"
puts $out "# worst setup slack [format %.1f [sta::worst_slack -max]] ps, total negative slack [format %.0f [sta::total_negative_slack -max]] ps, $total violating endpoints"
puts $out [format "%-8s %9s %10s  %-34s %-34s %s" endpoints worst_ps tns_ps from to "worst path"]
set rows {}
dict for {key value} $groups {
    lappend rows [list {*}$key {*}$value]
}
foreach row [lsort -real -index 3 $rows] {
    lassign $row from to count worst sum start end
    puts $out [format "%-8d %9.1f %10.0f  %-34s %-34s %s -> %s" $count $worst $sum $from $to $start $end]
}

# PORT SLACK BY INTERFACE
puts $out "\n# Port slack by interface at SS (worst setup path through each port group)"
foreach {interface pattern} {req_in {req*} xlt_ready_in {xlt*_ready} mem_in {mem_*} axi_in {axi_*} clk_axi_en {clk_axi_en}} {
    set ports {}
    foreach p [get_ports -quiet $pattern] {
        if {[get_property $p direction] eq "input"} { lappend ports $p }
    }
    if {[llength $ports] == 0} { error "endpoint groups: no input port matches $pattern" }
    set path [lindex [find_timing_paths -path_delay max -from $ports -group_path_count 1] 0]
    puts $out [format "%-14s in  %9.1f  %s" $interface [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
foreach {interface pattern} {req_ret_out {req*_ready ret*} xlt_out {xlt*} mem_out {mem_*} axi_irq_out {axi_* irq_*}} {
    set ports {}
    foreach p [get_ports -quiet $pattern] {
        if {[get_property $p direction] eq "output"} { lappend ports $p }
    }
    if {[llength $ports] == 0} { error "endpoint groups: no output port matches $pattern" }
    set path [lindex [find_timing_paths -path_delay max -to $ports -group_path_count 1] 0]
    puts $out [format "%-14s out %9.1f  %s" $interface [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}
close $out
puts "endpoint groups: $total violating endpoints in [dict size $groups] groups, $out_file"
