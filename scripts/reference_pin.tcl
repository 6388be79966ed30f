# The sign-off helper refers port delays to the register clock pin nearest the mean clock
# arrival, which can be a spare flop that a later metal-only change rewires. In the views the
# functional register nearest the same mean takes its place. The sign-off reads the committed
# constraints and keeps the helper's choice.
rename at_mean_arrival helper_at_mean_arrival

# Register clock pins of the clock with the midpoint of their early and late arrival, in the
# session's one corner. Macros and the cells that drive a clock are no sinks of the tree.
proc register_arrivals {clock} {
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        set drives_clock 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} { set drives_clock 1 }
        }
        if {$drives_clock} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} continue
        dict set found [get_full_name $pin] [list $pin [expr {($early + $late) / 2.0}]]
    }
    return $found
}

proc at_mean_arrival {clock} {
    set words [helper_at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        return $words
    }
    set chosen [get_full_name [lindex $words $at+1]]
    if {![string match spare_* $chosen]} {
        puts "views: $clock port delays refer to $chosen, the helper's choice"
        return $words
    }

    set arrivals [register_arrivals $clock]
    set ranked {}
    set total 0.0
    dict for {name entry} $arrivals {
        set total [expr {$total + [lindex $entry 1]}]
        if {![string match spare_* $name]} {
            lappend ranked $name
        }
    }
    if {![llength $ranked]} {
        error "views: $clock reaches no functional register to refer its port delays to"
    }
    set mean [expr {$total / [dict size $arrivals]}]
    set ranked [lmap name $ranked { list [expr {abs([lindex [dict get $arrivals $name] 1] - $mean)}] $name }]
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset name

    set spare_offset unknown
    if {[dict exists $arrivals $chosen]} {
        set spare_offset [format %.2f [expr {abs([lindex [dict get $arrivals $chosen] 1] - $mean)}]]
    }
    puts [format "views: %s port delays refer to %s (%.2f ps from the mean of %.2f ps over %d registers),\
        not to the spare %s (%s ps from it)" $clock $name $offset $mean [dict size $arrivals] $chosen $spare_offset]
    lreplace $words $at+1 $at+1 [lindex [dict get $arrivals $name] 0]
}
