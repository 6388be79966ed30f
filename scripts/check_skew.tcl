source flow/config.tcl
set threads 4
set stage $::env(STAGE)
set limit 80.0
read_views
read_db $results/$stage.odb
set block [ord::get_db_block]

# CLOCK TREE
# The clock network is walked forward from the clk port. Before the tree is built it holds only the
# clock gates, and propagated arrival over one net of fourteen thousand loads means nothing.
set tree_cells 0
set visited {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB|INV|ICG)} $master] || [dict exists $visited [$inst getName]]} continue
        dict set visited [$inst getName] 1
        if {![string match ICG* $master]} { incr tree_cells }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
    }
}
if {$tree_cells == 0} {
    puts "skew: no clock tree in $stage (no buffer or inverter between clk and its sinks): FAIL"
    exit 1
}

# CONSTRAINTS AND PARASITICS
# Only the slow corner is read, so every arrival below is a slow-corner one.
set clock_tree_built 1
read_constraints
set spef $results/$stage.spef
if {[file exists $spef]} {
    read_spef $spef
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
set_propagated_clock [all_clocks]

# SINKS
# all_registers gives one clock pin of a two-port register file, so every macro clock pin is added.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] [list $pin 0]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne "" && [get_property $pin is_clock]} { dict set sinks [get_full_name $pin] [list $pin 1] }
    }
}

# ARRIVALS
# Late rising arrival at every sink, grouped by the clock that reaches it. Every pin carries the
# same late derate, so the spread is not widened by the OCV margin.
set arrivals [dict create]
set unclocked {}
dict for {name sink} $sinks {
    lassign $sink pin macro
    set clocks [get_property $pin clocks]
    set arrival [get_property $pin arrival_max_rise]
    if {[llength $clocks] == 0 || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unclocked $name
        continue
    }
    foreach clock $clocks {
        dict lappend arrivals [get_name $clock] [list $arrival $name $macro]
    }
}

set verdict PASS
set figures {}
foreach clock [lsort [dict keys $arrivals]] {
    set sorted [lsort -real -index 0 [dict get $arrivals $clock]]
    lassign [lindex $sorted 0] earliest early_pin
    lassign [lindex $sorted end] latest late_pin
    set spread [expr {$latest - $earliest}]
    puts [format "%s: %d sinks, arrival %.1f ps at %s to %.1f ps at %s" \
        $clock [llength $sorted] $earliest $early_pin $latest $late_pin]
    set registers [lsearch -all -inline -index 2 $sorted 0]
    if {[llength $registers] > 0} {
        puts [format "%s: %.1f ps over its %d registers alone" \
            $clock [expr {[lindex $registers end 0] - [lindex $registers 0 0]}] [llength $registers]]
    }
    lappend figures [format "%s %.1f ps over %d sinks" $clock $spread [llength $sorted]]
    if {$spread > $limit} { set verdict FAIL }
}
foreach pin [lrange $unclocked 0 9] {
    puts "no clock arrives at $pin"
}
if {[llength $unclocked] > 0 || [llength $figures] == 0} { set verdict FAIL }
puts [format "skew: %s, %d unclocked, on %s with %s parasitics, limit %.0f ps: %s" \
    [join $figures ", "] [llength $unclocked] $stage $parasitics $limit $verdict]
if {$verdict ne "PASS"} { exit 1 }
