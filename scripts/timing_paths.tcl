source flow/config.tcl
set threads 4
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set check $::env(PATHS_CHECK)
if {$check ni {setup hold}} {
    error "timing paths: PATHS_CHECK must be setup or hold, not $check"
}
set out_dir $::env(RECORD_DIR)
file mkdir $out_dir
set stem $out_dir/${mode}_${corner}

# ONE CORNER
# Several corners in one session mix the clock latencies, so each session holds one.
read_physical
read_libraries $corner
read_db $results/12_final.odb

# PARASITICS
# The sign-off run whose extraction is read, if it has one for this corner
set signoff_dir build/signoff/$design
if {[info exists ::env(PATHS_SIGNOFF)] && $::env(PATHS_SIGNOFF) ne ""} {
    set signoff_dir $::env(PATHS_SIGNOFF)
}
set spef $signoff_dir/parasitics/$corner.spef
set spef_note "parasitics: sign-off extraction $spef"
if {![file exists $spef]} {
    set spef $results/12_final.spef
    set spef_note "parasitics: flow extraction $spef, because the sign-off has none for $corner"
}
if {![file exists $spef]} {
    error "timing paths: no parasitics for $corner"
}
read_spef $spef

# CONSTRAINTS
# The SDC places the port delays at the registers' mean clock arrival, which it measures, so the
# parasitics are read again once it has run, as the sign-off does.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

set report_options {-format full_clock_expanded -fields {capacitance slew} -digits 2 -sort_by_slack}

proc objects {kind pattern} {
    set found [get_$kind -quiet $pattern]
    if {[llength $found] == 0} {
        error "timing paths: no $kind match $pattern"
    }
    return $found
}

# Appends one titled report_checks to a report file
proc report_paths {file title args} {
    set out [open $file a]
    puts $out "# $title"
    close $out
    report_checks {*}$::report_options {*}$args >> $file
}

proc start_report {file} {
    set out [open $file w]
    puts $out "# $::design $::mode $::corner $::check"
    puts $out "# $::spef_note"
    close $out
}

# EXCERPTS
# A run record quotes a path by its ends, its slack, the budget or check at its end, and the
# stages that cost most. The lines are copied from the full report.
proc path_blocks {file} {
    set source [open $file]
    set text [read $source]
    close $source
    set blocks {}
    set title ""
    set block {}
    foreach line [split $text "\n"] {
        if {[string match "# *" $line]} {
            if {[llength $block]} { lappend blocks [list $title $block] }
            set title [string range $line 2 end]
            set block {}
        } elseif {[string match "Startpoint:*" $line]} {
            if {[llength $block]} { lappend blocks [list $title $block] }
            set block [list $line]
        } elseif {[llength $block]} {
            lappend block $line
        }
    }
    if {[llength $block]} { lappend blocks [list $title $block] }
    return $blocks
}

proc excerpt_path {title lines} {
    set kept {}
    set startpoint [string trim [string range [lindex $lines 0] 11 end]]
    set startpoint [lindex [split $startpoint " "] 0]
    set in_data 0
    set stages {}
    set seen {}
    foreach line $lines {
        if {[regexp {^(Startpoint|Endpoint|Path Group|Path Type):} $line]} {
            lappend kept $line
            continue
        }
        if {[regexp {data arrival time} $line]} {
            set in_data 0
        }
        if {[string first "$startpoint/" $line] >= 0 || [string first " $startpoint (in)" $line] >= 0} {
            set in_data 1
        }
        if {$in_data && [regexp {^\s*[0-9.]*\s+[0-9.]+\s+(-?[0-9.]+)\s+-?[0-9.]+ [v^] (\S+)} $line -> delay pin]} {
            lappend stages [list $delay $line]
        }
        foreach key {{input external delay} {output external delay} {library setup time} {library hold time}
                     {clock uncertainty} {clock reconvergence pessimism} {data arrival time} {data required time} {slack (}} {
            if {[string first $key $line] >= 0 && $key ni $seen} {
                lappend seen $key
                lappend kept $line
            }
        }
    }
    set costly [lrange [lsort -real -decreasing -index 0 $stages] 0 2]
    set lines_out [list "## $title"]
    foreach line [lrange $kept 0 3] { lappend lines_out $line }
    lappend lines_out "  largest stages:"
    foreach stage $costly { lappend lines_out [lindex $stage 1] }
    lappend lines_out "  totals:"
    foreach line [lrange $kept 4 end] { lappend lines_out $line }
    return [join $lines_out "\n"]
}

# Writes the first count paths of each titled section of a report
proc write_excerpt {file count} {
    set out [open [file rootname $file].txt w]
    puts $out "# excerpt of [file tail $file]: $::design $::mode $::corner $::check"
    puts $out "# $::spef_note\n"
    set taken {}
    foreach block [path_blocks $file] {
        lassign $block title lines
        if {[dict exists $taken $title] && [dict get $taken $title] >= $count} continue
        dict incr taken $title
        puts $out "[excerpt_path $title $lines]\n"
    }
    close $out
}

# Budget table of the port reports, one line an interface
proc write_budgets {file} {
    set out [open [file rootname $file].budgets.txt w]
    puts $out [format "%-34s %-8s %8s %9s  %s" interface side budget slack "startpoint -> endpoint"]
    foreach block [path_blocks $file] {
        lassign $block title lines
        set budget "-"
        set slack "-"
        set start ""
        set end ""
        foreach line $lines {
            regexp {^Startpoint: (\S+)} $line -> start
            regexp {^Endpoint: (\S+)} $line -> end
            if {[regexp {^\s+-?([0-9.]+)\s+-?[0-9.]+\s+[v^]?\s*(input|output) external delay} $line -> value]} {
                set budget $value
            }
            regexp {^\s+(-?[0-9.]+)\s+slack} $line -> slack
        }
        regexp {^(.*) \((input|output)s?\)$} $title -> name side
        puts $out [format "%-34s %-8s %8s %9s  %s -> %s" $name $side $budget $slack $start $end]
    }
    close $out
}

# SETUP
if {$check eq "setup"} {
    set file ${stem}_setup.rpt
    start_report $file
    report_paths $file "worst setup paths, three a group, one an endpoint" \
        -path_delay max -group_path_count 3 -endpoint_path_count 1

    set l2_macros [get_cells -quiet -filter "ref_name == fakeram_256x128" u_miss_path.u_l2_tlb.*]
    set all_macros [get_cells -quiet -filter "ref_name == fakeram_256x128" *]
    if {[llength $l2_macros] == 0 || [llength $l2_macros] != [llength $all_macros]} {
        error "timing paths: [llength $l2_macros] second-level TLB macros found of [llength $all_macros] 256x128 macros"
    }
    set l2_reads [get_pins -of_objects $l2_macros -filter "direction == output"]
    report_paths $file "worst setup path through the second-level TLB read and way compare" \
        -path_delay max -through $l2_reads -group_path_count 1 -endpoint_path_count 1

    report_paths $file "worst setup path through a micro-TLB compare into the hit vector" \
        -path_delay max -to [objects pins u_port*.check_hit*/D] -group_path_count 1 -endpoint_path_count 1
    write_excerpt $file 3

    # PORTS BY INTERFACE
    set file ${stem}_ports.rpt
    start_report $file
    foreach {name side pattern} {
        "west requests"             inputs  {req*_valid req*_va* req*_asid* req*_tag* req*_write req*_user}
        "west request ready"        outputs {req*_ready}
        "west returns"              outputs {ret*_valid ret*_tag* ret*_retry ret*_cause*}
        "east translations"         outputs {xlt*_valid xlt*_pa* xlt*_tag* xlt*_write}
        "east translation ready"    inputs  {xlt*_ready}
        "east memory requests"      outputs {mem_req_valid mem_req_addr* mem_req_cas mem_req_id* mem_req_compare* mem_req_swap*}
        "east memory request ready" inputs  {mem_req_ready}
        "east memory responses"     inputs  {mem_rsp_valid mem_rsp_id* mem_rsp_data*}
        "east memory response ready" outputs {mem_rsp_ready}
        "north register port"       inputs  {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}
        "north register port"       outputs {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}
        "north fault interrupt"     outputs {irq_fault}
        "north clock phase enable"  inputs  {clk_axi_en}
    } {
        set ports [objects ports $pattern]
        set direction [expr {$side eq "inputs" ? "-from" : "-to"}]
        report_paths $file "$name ($side)" -path_delay max $direction $ports -group_path_count 1 -endpoint_path_count 1
    }
    write_excerpt $file 1
    write_budgets $file
}

# HOLD
if {$check eq "hold"} {
    set file ${stem}_hold.rpt
    start_report $file
    report_paths $file "worst hold paths, three a group, one an endpoint" \
        -path_delay min -group_path_count 3 -endpoint_path_count 1
    write_excerpt $file 3
}
