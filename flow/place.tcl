source flow/config.tcl
load_stage 6_spare_cells

estimate_parasitics -placement

# PORT BUFFERS
buffer_ports

# ELECTRICAL REPAIR
repair_design

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement

# CONSTRAINT CHECK
# The synchronizers' first stages are timed only by the reset pins' set_max_delay, which
# check_setup does not count. Every other unconstrained endpoint stops the flow.
sta::with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
set open {}
foreach line [split $report "\n"] {
    set pin [string trim $line]
    if {![regexp {^(.+)/[^/]+$} $pin -> instance]} continue
    set synchronizer 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $instance]} { set synchronizer 1 }
    }
    if {!$synchronizer} { lappend open $pin }
}
if {[llength $open] > 0} {
    error "[llength $open] unconstrained endpoints: [lrange $open 0 9]"
}

save_stage 7_place
