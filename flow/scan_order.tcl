# CHAINS AS STITCHED
# A chain is followed from its scan_in port through buffers to each SI pin in turn, until the net
# reaches its scan_out port.
proc buffered_loads {net} {
    set pins {}
    set ports {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
                lappend pins $iterm
            }
        }
    }
    list $pins $ports
}

proc follow_chain {block chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {1} {
        lassign [buffered_loads $net] pins ports
        if {"scan_out\[$chain\]" in $ports} break
        if {[llength $pins] != 1} {
            error "chain $chain: [llength $pins] scan inputs follow [$net getName]"
        }
        set flop [[lindex $pins 0] getInst]
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
        if {[llength $flops] > 5000} { error "chain $chain does not reach scan_out\[$chain\]" }
    }
    return $flops
}

# LEAVES
# Late arrival at each flop's clock pin at the slow corner, by the flop's name. The database
# escapes the brackets in a name and the timer does not.
set latency [dict create]
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
        dict set latency [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] $arrival
    }
}

proc latency_of {flop} {
    dict get $::latency [string map {\\ {}} [$flop getName]]
}

proc location {object} {
    if {[string match *dbBTerm* $object]} {
        set box [$object getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [$object getLocation] x y
    list $x $y
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ORDER
# The cost of a step is its length plus a penalty for each picosecond by which the next leaf's
# clock comes later than the current one's, since that difference is what the scan wire must
# cover at hold. A step to an earlier leaf costs its length alone.
set late_penalty [ord::microns_to_dbu 4.0]

proc step_cost {from from_latency to to_latency} {
    expr {[distance $from $to] + $::late_penalty * max(0.0, $to_latency - $from_latency)}
}

proc order_chain {flops start end} {
    global latency
    set leaves [dict create]
    foreach flop $flops {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set at $start
    set at_latency 1e9
    set ordered {}
    while {[dict size $leaves] > 0} {
        set best ""
        set best_cost 1e18
        dict for {leaf members} $leaves {
            foreach flop $members {
                set cost [step_cost $at $at_latency [location $flop] [latency_of $flop]]
                if {$cost < $best_cost} {
                    set best $leaf
                    set best_cost $cost
                }
            }
        }
        set members [dict get $leaves $best]
        dict unset leaves $best
        while {[llength $members] > 0} {
            set nearest 0
            set nearest_distance 1e18
            for {set i 0} {$i < [llength $members]} {incr i} {
                set d [distance $at [location [lindex $members $i]]]
                if {$d < $nearest_distance} {
                    set nearest $i
                    set nearest_distance $d
                }
            }
            set flop [lindex $members $nearest]
            set members [lreplace $members $nearest $nearest]
            lappend ordered $flop
            set at [location $flop]
            set at_latency [latency_of $flop]
        }
    }
    return $ordered
}

# RESTITCH
# The first SI keeps the chain's input net and the last QN feeds what drove scan_out before.
# A step to a flop clocked more than 2 ps later than the one before it, beyond the spread of one leaf
proc late_steps {flops} {
    global latency
    set worst 0.0
    set late 0
    for {set i 1} {$i < [llength $flops]} {incr i} {
        set step [expr {[latency_of [lindex $flops $i]] - [latency_of [lindex $flops [expr {$i - 1}]]]}]
        if {$step > 2.0} { incr late }
        set worst [expr {max($worst, $step)}]
    }
    list $late $worst
}

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Every input pin but the chain flops' SI, and every output port but scan_out, must be driven from
# the same cell pin or port as before, through any buffers.
proc source_of {net} {
    for {set depth 0} {$depth < 100} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    error "a buffer loop at [$net getName]"
}

proc pin_sources {block} {
    set sources [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDFH* $master]} continue
            dict set sources "[$inst getName]/$pin" [source_of [$iterm getNet]]
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
        dict set sources [$bterm getName] [source_of [$bterm getNet]]
    }
    return $sources
}
set sources_before [pin_sources $block]

set total_before 0
set total_after 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [follow_chain $block $chain]
    set head [[[lindex $flops 0] findITerm SI] getNet]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set ordered [order_chain $flops [location [$block findBTerm "scan_in\[$chain\]"]] [location $out_port]]
    lassign [late_steps $flops] late_before worst_before
    lassign [late_steps $ordered] late_after worst_after

    foreach flop $ordered {
        [$flop findITerm SI] disconnect
    }
    set previous $head
    foreach flop $ordered {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    # The port buffer drives scan_out alone and moves to the new tail. A buffer before it may also
    # feed functional loads, so it stays where it is.
    set port_net [$out_port getNet]
    set port_driver [scan_driver $port_net]
    if {$port_driver ne "" && [string match BUF* [[$port_driver getMaster] getName]] &&
        [llength [$port_net getITerms]] == 1 && [llength [$port_net getBTerms]] == 1} {
        [$port_driver findITerm A] disconnect
        [$port_driver findITerm A] connect $previous
    } else {
        $out_port disconnect
        $out_port connect $previous
    }
    set length_before 0
    set length_after 0
    for {set i 1} {$i < [llength $flops]} {incr i} {
        incr length_before [distance [location [lindex $flops $i-1]] [location [lindex $flops $i]]]
        incr length_after [distance [location [lindex $ordered $i-1]] [location [lindex $ordered $i]]]
    }
    incr total_before $length_before
    incr total_after $length_after
    puts [format "chain %2d: %d flops, steps to a later leaf %d to %d, latest step %.1f to %.1f ps, wire %.0f to %.0f um" \
              $chain [llength $flops] $late_before $late_after $worst_before $worst_after \
              [ord::dbu_to_microns $length_before] [ord::dbu_to_microns $length_after]]
}
puts [format "scan wire between flops: %.0f to %.0f um" [ord::dbu_to_microns $total_before] [ord::dbu_to_microns $total_after]]
remove_dangling $block

set sources_after [pin_sources $block]
set changed {}
dict for {pin source} $sources_before {
    if {![dict exists $sources_after $pin] || [dict get $sources_after $pin] ne $source} { lappend changed $pin }
}
if {[llength $changed] > 0} {
    error "scan order changed the source of [llength $changed] pins besides the chains: [lrange $changed 0 9]"
}
puts "scan order: [dict size $sources_after] pins and ports keep their sources"
