source flow/config.tcl

# RESTART POINT
# ECO_FROM=edit starts at the detailed route of the placed edit, ECO_FROM=route at the timing
# repair of its routed wires.
set eco_from start
if {[info exists ::env(ECO_FROM)] && $::env(ECO_FROM) ne ""} {
    set eco_from $::env(ECO_FROM)
}
if {$eco_from ni {start edit route}} {
    error "ECO_FROM is $eco_from, not edit or route"
}
set start_record $results/0_eco_start.record
set edit_record $reports/1_eco_edit.record

# The database keeps brackets in names escaped.
proc database_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc microns {dbu} {
    format %.1f [ord::dbu_to_microns [expr {round($dbu)}]]
}

proc is_fill {inst} {
    expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}

proc worst_slacks {} {
    set slacks {}
    foreach corner [dict keys $::corners] {
        dict set slacks $corner setup [format %.2f [worst_slack -max -corner $corner]]
        dict set slacks $corner hold [format %.2f [worst_slack -min -corner $corner]]
    }
    return $slacks
}

# A routed net's wire in a few numbers, which change whenever the wire does
proc wire_signatures {block} {
    set signatures {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set box [$wire getBBox]
        dict set signatures [$net getName] [list [$wire count] [$wire getLength] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $signatures
}

# The pins of a signal net, by instance and pin or by port
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    lsort [concat $pins [lmap port [$net getBTerms] {$port getName}]]
}

# Spare cells and their tie nets as the base placed them, to compare at the end
proc spare_state {block} {
    set cells {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus] [$inst isDoNotTouch]]
    }
    set nets {}
    foreach net [$block getNets] {
        if {![string match spare_* [$net getName]]} continue
        dict set nets [$net getName] [list [$net isDoNotTouch] [net_pins $net]]
    }
    list cells $cells nets $nets
}

proc read_record {path} {
    set file [open $path]
    set record [read $file]
    close $file
    return $record
}

proc write_record {path record} {
    set file [open $path w]
    puts $file $record
    close $file
}

if {$eco_from eq "start"} {

    # START
    # The frozen database is only read. Its own extraction gives the timing before the change.
    read_views $corners
    read_db $::env(ECO_START)
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $signal_layers -clock $clock_layers
    read_spef $::env(ECO_SPEF)
    set block [ord::get_db_block]
    set db [ord::get_db]

    set slack_before [worst_slacks]
    puts "start slack: $slack_before"

    set places {}
    foreach inst [$block getInsts] {
        if {[is_fill $inst]} continue
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set pins [$net getName] [net_pins $net]
        }
    }
    set spares [spare_state $block]
    write_record $start_record [list places $places wires [wire_signatures $block] pins $pins spares $spares]
    puts "start cells besides fill: [dict size $places], spare cells: [dict size [dict get $spares cells]]"

    # FILL
    # The start is filled from row end to row end, so no site is free for a new cell. The fill
    # is taken out and laid again at the end, as the finishing stage lays it.
    set fill 0
    foreach inst [$block getInsts] {
        if {[is_fill $inst]} {
            odb::dbInst_destroy $inst
            incr fill
        }
    }
    puts "fill cells taken out: $fill"

    # CHANGE LIST
    # One Tcl dict. Every key is required, so a change list that was cut short stops the stage.
    set changes [read_record $::env(ECO_CHANGES)]
    if {[catch {dict size $changes}]} {
        error "change list: $::env(ECO_CHANGES) is not a Tcl dict"
    }
    foreach key {registers_added cells_added rewire cells_dead} {
        if {![dict exists $changes $key]} {
            error "change list: $::env(ECO_CHANGES) has no $key"
        }
    }
    puts "change list: [llength [dict get $changes registers_added]] registers,\
          [llength [dict get $changes cells_added]] cells, [llength [dict get $changes rewire]] rewired pins"

    # INCREMENTAL ROUTING
    # The router follows every edit from here on. Each net that gains or loses a pin is noted,
    # because only those are routed again.
    global_route -start_incremental
    set touched {}
    set load_target ""

    # SIGNALS
    # A reference names a net of the ECO, an existing signal by its first candidate found in the
    # database, a port, or a constant, which gets a tie cell of its own beside the load.
    set tie_masters {}
    foreach inst [$block getInsts] {
        set type [[$inst getMaster] getType]
        if {$type in {CORE_TIEHIGH CORE_TIELOW} && ![dict exists $tie_masters $type]} {
            dict set tie_masters $type [$inst getMaster]
        }
    }
    set ties {}

    proc reference_net {reference load} {
        global block ties tie_masters
        lassign $reference kind value
        switch -- $kind {
            new {
                set net [$block findNet [database_name $value]]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block [database_name $value]]
                }
                return $net
            }
            existing {
                foreach candidate $value {
                    set inst [$block findInst [dict get $candidate inst]]
                    if {$inst eq "NULL"} continue
                    set iterm [$inst findITerm [dict get $candidate pin]]
                    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                        return [routed_copy [$iterm getNet]]
                    }
                }
                foreach candidate $value {
                    set net [$block findNet [dict get $candidate net]]
                    if {$net ne "NULL"} {
                        return $net
                    }
                }
                error "change list: no candidate for $load is in the database"
            }
            port {
                set port [$block findBTerm $value]
                if {$port eq "NULL"} {
                    error "change list: no port $value for $load"
                }
                set net [$port getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block $value]
                    $port connect $net
                }
                return $net
            }
            const {
                set type [expr {$value ? "CORE_TIEHIGH" : "CORE_TIELOW"}]
                set name "eco_tie_[llength $ties]"
                set tie [odb::dbInst_create $block [dict get $tie_masters $type] $name]
                set net [odb::dbNet_create $block ${name}_net]
                foreach iterm [$tie getITerms] {
                    if {[$iterm isOutputSignal]} {
                        $iterm connect $net
                    }
                }
                lappend ties $tie
                return $net
            }
        }
        error "change list: $load has an unknown reference ($reference)"
    }

    # Repair buffered many signals, so a signal may be on several nets, one behind each buffer
    # or delay cell. A new load takes the copy that is routed again anyway, because it feeds a
    # dead gate or another new load, so that fewer nets are routed again.
    proc routed_copy {net} {
        global dying touched
        set copies [list $net]
        for {set index 0} {$index < [llength $copies]} {incr index} {
            foreach iterm [[lindex $copies $index] getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend copies [$output getNet]
                    }
                }
            }
        }
        foreach copy $copies {
            if {[dict exists $dying [$copy getName]]} { return $copy }
        }
        foreach copy $copies {
            if {[dict exists $touched [$copy getName]]} { return $copy }
        }
        # A signal buffered into a tree (the core reset, say) is taken from the copy nearest the
        # new cell's other inputs, so that its root net, and every path through it, keeps its load.
        global load_target
        if {[llength $copies] > 1 && $load_target ne ""} {
            set best $net
            set best_distance 1e18
            foreach copy $copies {
                set driver [$copy getFirstOutput]
                if {$driver eq "NULL"} continue
                set gap [distance [centre [$driver getInst]] $load_target]
                if {$gap < $best_distance} {
                    set best $copy
                    set best_distance $gap
                }
            }
            return $best
        }
        return $net
    }

    # Where a new cell's inputs from the start come from, as a guess of where it will sit
    proc input_target {pins} {
        global block
        set points {}
        dict for {pin reference} $pins {
            if {[lindex $reference 0] ne "existing"} continue
            set candidate [lindex [lindex $reference 1] 0]
            set inst [$block findInst [dict get $candidate inst]]
            if {$inst ne "NULL"} {
                lappend points [centre $inst]
            }
        }
        if {[llength $points] == 0} {
            return ""
        }
        set x 0
        set y 0
        foreach point $points {
            lassign $point px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
        }
        list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    }

    proc connect_pins {inst pins} {
        global touched load_target
        set load_target [input_target $pins]
        dict for {pin reference} $pins {
            if {$reference eq ""} continue
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "change list: [$inst getName] has no pin $pin"
            }
            set net [reference_net $reference "[$inst getName]/$pin"]
            $iterm connect $net
            dict set touched [$net getName] 1
        }
    }

    # The nets that feed the plan's dead gates lose a pin and are routed again in any case.
    set dying {}
    foreach name [dict get $changes cells_dead] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                dict set dying [[$iterm getNet] getName] 1
            }
        }
    }

    # REGISTERS
    # Each becomes the scan flop of the same drive and name, as the scan swap makes them, so QN
    # keeps the polarity that synthesis gave it. CLK, SE and SI are joined further down.
    set registers {}
    foreach register [dict get $changes registers_added] {
        set name [dict get $register name]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [dict get $register master] -> drive vt]} {
            error "change list: $name is a [dict get $register master], which has no scan twin"
        }
        set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [database_name $name]]
        if {$flop eq "NULL"} {
            error "change list: $name cannot be made"
        }
        connect_pins $flop [dict get $register pins]
        lappend registers [list $flop [dict get $register clock]]
    }

    # LOGIC
    set logic {}
    foreach cell [dict get $changes cells_added] {
        set master [$db findMaster [dict get $cell master]]
        if {$master eq "NULL"} {
            error "change list: the kit has no [dict get $cell master]"
        }
        set inst [odb::dbInst_create $block $master [database_name [dict get $cell name]]]
        if {$inst eq "NULL"} {
            error "change list: [dict get $cell name] cannot be made"
        }
        connect_pins $inst [dict get $cell pins]
        lappend logic $inst
    }

    # REWIRING
    set lost_loads {}
    set rewired {}
    foreach change [dict get $changes rewire] {
        set inst [$block findInst [dict get $change inst]]
        if {$inst eq "NULL"} {
            error "change list: no instance [dict get $change inst]"
        }
        set iterm [$inst findITerm [dict get $change pin]]
        set old [$iterm getNet]
        set old_name open
        if {$old ne "NULL"} {
            set old_name [$old getName]
            $iterm disconnect
            dict set touched $old_name 1
            lappend lost_loads $old_name
        }
        set load_target [centre $inst]
        set net [reference_net [dict get $change to] "[$inst getName]/[dict get $change pin]"]
        $iterm connect $net
        dict set touched [$net getName] 1
        lappend rewired "[$inst getName]/[dict get $change pin]"
        puts "rewired [$inst getName]/[dict get $change pin]: $old_name -> [$net getName]"
    }

    set new_cells [concat [lmap entry $registers {lindex $entry 0}] $logic $ties]
    foreach inst $new_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && ($net eq "NULL" || [$net getITermCount] + [$net getBTermCount] < 2)} {
                puts "warning: [$inst getName]/[[$iterm getMTerm] getName] drives nothing"
            }
        }
    }

    # DEAD LOGIC
    # A cell that drives nothing after the rewiring goes, and then the cells that fed only it.
    # Registers, macros, clock cells, taps, fill and every locked or don't-touch cell (the spares)
    # stay, whatever they drive.
    proc loaded {net} {
        if {[$net getBTermCount] > 0} {
            return 1
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return 1
            }
        }
        return 0
    }

    set removed {}
    set removed_nets {}
    while {[llength $lost_loads] > 0} {
        set lost_loads [lassign $lost_loads name]
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isDoNotTouch] || [loaded $net]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            if {[$net getITermCount] == 0} {
                lappend removed_nets [$net getName]
                dict unset touched [$net getName]
                odb::dbNet_destroy $net
            }
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {$inst in $new_cells || [$master isSequential] || [$master isBlock]
            || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}
            || [$inst isDoNotTouch] || [$inst getPlacementStatus] eq "LOCKED"} continue
        set nets {}
        set keep 0
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
            if {[$other getSigType] eq "CLOCK" || ([$iterm isOutputSignal] && [loaded $other])} {
                set keep 1
            }
            lappend nets [$other getName]
        }
        if {$keep} continue
        puts "removed [$inst getName] ([$master getName])"
        lappend removed [list [$inst getName] [$master getName]]
        odb::dbInst_destroy $inst
        foreach other $nets {
            dict set touched $other 1
            lappend lost_loads $other
        }
    }
    puts "dead cells removed: [llength $removed], nets removed: [llength $removed_nets]"

    # The plan's own list of dead cells becomes the exceptions of the sign-off's frozen placement,
    # so any difference is reported here.
    set plan_differences {}
    set found [lmap cell $removed {string map {\\ {}} [lindex $cell 0]}]
    foreach name [dict get $changes cells_dead] {
        if {$name ni $found} {
            lappend plan_differences "$name is dead in the plan but was kept"
        }
    }
    foreach name $found {
        if {$name ni [dict get $changes cells_dead]} {
            lappend plan_differences "$name was removed but is not dead in the plan"
        }
    }
    foreach line $plan_differences {
        puts "warning: $line"
    }

    # TARGETS
    # A new cell aims at the mean of its nets, each net taken at the centre of its other pins.
    # Cells joined only to other new cells follow them over a few passes.
    proc net_centre {net inst targets} {
        set points {}
        foreach iterm [$net getITerms] {
            set other [$iterm getInst]
            if {$other eq $inst} continue
            if {[dict exists $targets $other]} {
                lappend points [dict get $targets $other]
            } elseif {[$other isPlaced]} {
                lappend points [centre $other]
            }
        }
        foreach port [$net getBTerms] {
            set box [$port getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        return $points
    }

    proc mean {points} {
        set x 0.0
        set y 0.0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    }

    set targets {}
    for {set pass 0} {$pass < 10} {incr pass} {
        foreach inst $new_cells {
            set centres {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                set points [net_centre $net $inst $targets]
                if {[llength $points] > 0} {
                    lappend centres [mean $points]
                }
            }
            if {[llength $centres] > 0} {
                dict set targets $inst [mean $centres]
            }
        }
    }

    set core [$block getCoreArea]
    foreach inst $new_cells {
        if {![dict exists $targets $inst]} {
            error "[$inst getName] joins nothing that is placed"
        }
        lassign [dict get $targets $inst] x y
        set master [$inst getMaster]
        set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
        set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
    }

    # LEGALIZATION
    # Start cells are fixed while the new ones take free sites, and get their status back after.
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places [$inst getName]]} {
            $inst setPlacementStatus FIRM
            lappend fixed $inst
        }
    }
    detailed_placement
    foreach inst $fixed {
        $inst setPlacementStatus PLACED
    }
    foreach inst $new_cells {
        lassign [$inst getLocation] x y
        puts "placed [$inst getName] ([[$inst getMaster] getName]) at [microns $x] [microns $y],\
              [microns [distance [centre $inst] [dict get $targets $inst]]] um from its target"
    }
    set moved 0
    foreach inst $fixed {
        if {[lrange [dict get $places [$inst getName]] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
            incr moved
        }
    }
    puts "start cells moved by legalization: $moved"
    if {$moved > 0} {
        error "legalization moved $moved start cells"
    }

    # CLOCK
    # A new register hangs on the nearest leaf buffer of its clock that reaches the clock pin
    # through buffers alone and drives registers: no register-port leaf, no leaf behind a
    # synthesis clock gate and no macro leaf, because a gated clock misses the core edges where it
    # is off.
    proc ungated {net clock_net} {
        while {$net ne $clock_net} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
                return 0
            }
            set net [[[$driver getInst] findITerm A] getNet]
            if {$net eq "NULL"} {
                return 0
            }
        }
        return 1
    }

    set clock_leaves {}
    foreach entry $registers {
        lassign $entry flop clock
        set port [$block findBTerm $clock]
        set clock_net [expr {$port ne "NULL" ? [$port getNet] : [$block findNet $clock]}]
        if {$clock_net eq "NULL"} {
            error "change list: no clock $clock for [$flop getName]"
        }
        set best ""
        set best_distance 1e12
        foreach inst [$block getInsts] {
            if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
            set sinks 0
            foreach iterm [$net getITerms] {
                set sink [$iterm getInst]
                if {[[$sink getMaster] isBlock]} {
                    set sinks -1
                    break
                }
                if {![$iterm isInputSignal] || ![[$sink getMaster] isSequential]} continue
                set gate 0
                foreach pin [$sink getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
                        set gate 1
                    }
                }
                if {!$gate} {
                    incr sinks
                }
            }
            if {$sinks <= 0 || ![ungated $net $clock_net]} continue
            set gap [distance [centre $inst] [centre $flop]]
            if {$gap < $best_distance} {
                set best $inst
                set best_distance $gap
            }
        }
        if {$best eq ""} {
            error "no ungated leaf of $clock for [$flop getName]"
        }
        set leaf_net [[$best findITerm Y] getNet]
        [$flop findITerm CLK] connect $leaf_net
        dict set touched [$leaf_net getName] 1
        set line "[$flop getName] on [$best getName] ([$leaf_net getName], [llength [$leaf_net getITerms]] pins),\
                  [microns $best_distance] um away"
        puts "clock leaf: $line"
        lappend clock_leaves $line
    }

    # SCAN
    # Chains are followed back from their scan outputs through buffers and inverters. A new flop
    # joins the easternmost of the shortest chains, between the neighbours that gain the least
    # wire: it takes over the later one's scan input net, drives that scan input with QN, and
    # takes the later one's enable net.
    set chains {}
    foreach port [$block getBTerms] {
        if {![regexp {^scan_out\[(\d+)\]$} [$port getName] -> chain]} continue
        set flops {}
        set net [$port getNet]
        while {"scan_in\[$chain\]" ni [lmap bterm [$net getBTerms] {$bterm getName}]} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                error "scan chain $chain is broken at [$net getName]"
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                set flops [linsert $flops 0 $inst]
                set net [[$inst findITerm SI] getNet]
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                set net [[$inst findITerm A] getNet]
            } else {
                error "scan chain $chain passes [$inst getName] ($master)"
            }
        }
        dict set chains $chain $flops
    }

    set chain_changes {}
    set chain_inputs {}
    foreach entry $registers {
        set flop [lindex $entry 0]
        set shortest [tcl::mathfunc::min {*}[lmap {chain flops} $chains {llength $flops}]]
        set chosen ""
        set east -1
        dict for {chain flops} $chains {
            if {[llength $flops] != $shortest} continue
            set x [lindex [mean [lmap inst $flops {centre $inst}]] 0]
            if {$x > $east} {
                set chosen $chain
                set east $x
            }
        }
        set flops [dict get $chains $chosen]
        set here [centre $flop]
        set best_added 1e12
        for {set index 1} {$index < [llength $flops]} {incr index} {
            # A scan net that also drives an output port would carry the new scan wire into the
            # port's clock-to-output timing.
            set through [[[lindex $flops $index] findITerm SI] getNet]
            if {[$through getBTermCount] > 0} continue
            set previous [centre [lindex $flops [expr {$index - 1}]]]
            set next [centre [lindex $flops $index]]
            set added [expr {[distance $previous $here] + [distance $here $next] - [distance $previous $next]}]
            if {$added < $best_added} {
                set best_added $added
                set best_index $index
            }
        }
        set before [lindex $flops [expr {$best_index - 1}]]
        set after [lindex $flops $best_index]
        set scan_input [$after findITerm SI]
        set scan_net [$scan_input getNet]
        $scan_input disconnect
        [$flop findITerm SI] connect $scan_net
        set output [[$flop findITerm QN] getNet]
        $scan_input connect $output
        set enable [[$after findITerm SE] getNet]
        [$flop findITerm SE] connect $enable
        foreach net [list $scan_net $output $enable] {
            dict set touched [$net getName] 1
        }
        dict set chains $chosen [linsert $flops $best_index $flop]
        lappend chain_inputs "[$after getName]/SI"
        set line "chain $chosen, [llength $flops] to [expr {[llength $flops] + 1}] flops: [$flop getName] between\
                  [$before getName] and [$after getName], [microns $best_added] um of wire added"
        puts "scan: $line"
        lappend chain_changes $line
    }

    # GLOBAL ROUTE OF THE TOUCHED NETS
    # The change list names no spare, so an edit that reached a spare net is a fault of the stage.
    connect_supplies
    foreach name [dict keys $touched] {
        if {[[$block findNet $name] isDoNotTouch]} {
            error "the edit changed $name, which is marked don't-touch"
        }
    }
    foreach name [dict keys $touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "touched nets: [dict size $touched]"
    global_route -end_incremental
    check_placement

    write_record $edit_record [list slack_before $slack_before \
        registers [lmap entry $registers {[lindex $entry 0] getName}] \
        logic [lmap inst $logic {$inst getName}] ties [lmap inst $ties {$inst getName}] \
        removed $removed removed_nets $removed_nets plan_differences $plan_differences \
        rewired $rewired chain_inputs $chain_inputs clock_leaves $clock_leaves chain_changes $chain_changes]
    save_stage 1_eco_edit
}

if {$eco_from in {start edit}} {
    if {$eco_from eq "edit"} {
        load_clocked_stage 1_eco_edit
    }
    set block [ord::get_db_block]

    # DETAILED ROUTE
    # A pin that the router finds no way into can stop an ECO route on a net that was not
    # touched. The wires of the nets that the error names are then taken out too, and the
    # route runs again. The spares' tie nets are marked don't-touch and keep their wires.
    set cleared {}
    set violations "not counted"
    if {[catch {detailed_route -output_drc $reports/2_eco_route.drc.rpt -verbose 1} message]} {
        foreach word [regexp -all -inline {[^\s,;:()']+} $message] {
            set net [$block findNet $word]
            if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> instance pin]} {
                set inst [$block findInst $instance]
                if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
                    set net [[$inst findITerm $pin] getNet]
                }
            }
            if {$net ne "NULL" && ![$net isDoNotTouch] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                lappend cleared [$net getName]
            }
        }
        if {[llength $cleared] == 0} {
            error $message
        }
        puts "wires taken out for pin access: $cleared"
        detailed_route -output_drc $reports/2_eco_route.drc.rpt -verbose 1
    }
    run_hook detail_route_finish

    extract_parasitics -ext_model_file $rc_rules
    write_spef $results/2_eco_route.spef
    read_spef $results/2_eco_route.spef
    report_stage 2_eco_route
    save_stage 2_eco_route
    write_record $reports/2_eco_route.record [list violations $violations antennas [check_antennas] cleared $cleared]
}

if {$eco_from eq "route"} {
    load_clocked_stage 2_eco_route
    read_spef $results/2_eco_route.spef
}
set block [ord::get_db_block]
set start [read_record $start_record]
set edit [read_record $edit_record]
set route [read_record $reports/2_eco_route.record]
puts "routed slack: [worst_slacks]"

# TIMING REPAIR
# The start meets both margins, so the repair changes only what the new paths miss. Start cells
# are fixed while it places its buffers. A fixed tie cell would get a new tie for each load but
# one, so the nets of the start's ties are kept whole meanwhile. The spare flops, which the base
# leaves unmarked for the tree builder, are marked too, so the repair cannot size them. Only
# marks set here are cleared after, so the spares keep their own.
set fixed {}
set marked {}
foreach inst [$block getInsts] {
    if {![dict exists $start places [$inst getName]]} continue
    if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend marked $inst
    }
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus FIRM
    lappend fixed $inst
    if {[[$inst getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && ![$net isDoNotTouch]} {
                $net setDoNotTouch 1
                lappend marked $net
            }
        }
    }
}
set repair_violations [dict get $route violations]
run_hook functional_eco_repair
foreach object $marked {
    $object setDoNotTouch 0
}
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}

# FILL
filler_placement $filler_cells
connect_supplies
check_placement

# START CELLS
# Only the dead logic of the edit may be gone, and no start cell may stand elsewhere.
set moved {}
set resized {}
set gone {}
dict for {name place} [dict get $start places] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend gone $name
        continue
    }
    lassign $place master x y orient
    lassign [$inst getLocation] now_x now_y
    if {[list $now_x $now_y [$inst getOrient]] ne [list $x $y $orient]} {
        lappend moved "$name from [microns $x] [microns $y] $orient to [microns $now_x] [microns $now_y] [$inst getOrient]"
    }
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized "$name $master to [[$inst getMaster] getName]"
    }
}
set dead [lmap cell [dict get $edit removed] {lindex $cell 0}]
set unplanned_removals [lmap name $gone {
    if {$name in $dead} continue
    set name
}]
puts "start cells moved: [llength $moved], removed: [llength $gone], resized: [llength $resized]"
foreach line $moved {
    puts "moved: $line"
}
if {[llength $moved] > 0 || [llength $unplanned_removals] > 0} {
    error "[llength $moved] start cells moved, and [llength $unplanned_removals] removed that were not\
           dead logic ([lrange $unplanned_removals 0 9])"
}

# SPARE CELLS
# Each spare and tie net of the base as it was: master, place, orientation, status, don't-touch
# mark and pins. A wire that the router moved to make way is counted but allowed.
set spares_start [dict get $start spares]
set spares_now [spare_state $block]
set spare_changes {}
foreach kind {cells nets} {
    set before [dict get $spares_start $kind]
    set after [dict get $spares_now $kind]
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            lappend spare_changes "$name is gone"
        } elseif {[dict get $after $name] ne $state} {
            lappend spare_changes "$name was $state, is [dict get $after $name]"
        }
    }
    dict for {name state} $after {
        if {![dict exists $before $name]} {
            lappend spare_changes "$name is new"
        }
    }
}
set saved_wires [wire_signatures $block]
set spare_wires [lmap name [dict keys [dict get $spares_now nets]] {
    set was [expr {[dict exists $start wires $name] ? [dict get $start wires $name] : ""}]
    set now [expr {[dict exists $saved_wires $name] ? [dict get $saved_wires $name] : ""}]
    if {$was eq $now} continue
    set name
}]
puts "spare cells: [dict size [dict get $spares_now cells]], tie nets: [dict size [dict get $spares_now nets]],\
      changed: [llength $spare_changes], tie net wires moved: [llength $spare_wires]"
foreach line [lrange $spare_changes 0 19] {
    puts "spare changed: $line"
}
if {[llength $spare_changes] > 0} {
    error "[llength $spare_changes] spare cells or tie nets changed"
}

# DATABASE
# Written before extraction, as the finishing stage does.
save_stage 12_final

# NETLIST AND CONSTRAINTS
write_verilog -remove_cells [concat $tap_cell $filler_cells] $results/12_final.v
write_sdc $results/12_final.sdc

# PARASITICS
extract_parasitics -ext_model_file $rc_rules
write_spef $results/12_final.spef
read_spef $results/12_final.spef
report_stage 12_final

# NEW PATHS
# Every end that the new cells reach, the new registers' own inputs and the rewired pins
set sources {}
set ends {}
foreach name [concat [dict get $edit registers] [dict get $edit logic]] {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend sources [get_pins $name/[[$iterm getMTerm] getName]]
        }
    }
}
foreach name [dict get $edit registers] {
    lappend ends [get_pins $name/D] [get_pins $name/SI]
}
foreach pin [concat [dict get $edit rewired] [dict get $edit chain_inputs]] {
    lappend ends [get_pins $pin]
}
if {[llength $sources] > 0} {
    set ends [concat $ends [get_fanout -from $sources -endpoints_only]]
}
set ends [lsort -unique $ends]
set columns {}
foreach side {max min} {
    foreach corner [dict keys $corners] {
        lappend columns $side $corner
    }
}
set out [open $reports/12_final.eco_paths.txt w]
puts -nonewline $out [format %-64s endpoint]
foreach {side corner} $columns {
    puts -nonewline $out [format %12s "[dict get {max setup min hold} $side] [dict get $corners $corner]"]
}
puts $out ""
set worst_new {}
foreach pin $ends {
    puts -nonewline $out [format %-64s [get_full_name $pin]]
    foreach {side corner} $columns {
        set path [find_timing_paths -to $pin -path_delay $side -corner $corner]
        if {[llength $path] == 0 || [get_property $path slack] eq ""} {
            puts -nonewline $out [format %12s untimed]
            continue
        }
        set slack [get_property $path slack]
        puts -nonewline $out [format %12.1f $slack]
        if {![dict exists $worst_new $side] || $slack < [dict get $worst_new $side]} {
            dict set worst_new $side [format %.1f $slack]
        }
    }
    puts $out ""
}
close $out
set slack_after [worst_slacks]

# SUMMARY
set added {register {} logic {} tie {} repair {}}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_fill $inst] || [dict exists $start places $name]} continue
    set kind repair
    foreach {list_name kind_name} {registers register logic logic ties tie} {
        if {$name in [dict get $edit $list_name]} {
            set kind $kind_name
        }
    }
    dict lappend added $kind "$name [[$inst getMaster] getName]"
}

set start_wires [dict get $start wires]
set final_wires [wire_signatures $block]
set rerouted {}
foreach name [lsort -unique [concat [dict keys $start_wires] [dict keys $final_wires]]] {
    if {![dict exists $start_wires $name] || ![dict exists $final_wires $name]
        || [dict get $start_wires $name] ne [dict get $final_wires $name]} {
        lappend rerouted $name
    }
}
set made_way {}
set new_nets 0
foreach name $rerouted {
    set net [$block findNet $name]
    if {![dict exists $start pins $name]} {
        incr new_nets
    } elseif {$net ne "NULL" && [net_pins $net] eq [dict get $start pins $name]} {
        lappend made_way $name
    }
}

set out [open $reports/eco_summary.txt w]
puts $out "Start: $::env(ECO_START)"
puts $out "Change list: $::env(ECO_CHANGES)"
set total 0
dict for {kind cells} $added {
    incr total [llength $cells]
}
puts $out "\nCells added: $total"
foreach {kind title} {register registers logic logic tie {tie cells} repair {hold and repair buffers}} {
    puts $out "  $title: [llength [dict get $added $kind]]"
    foreach line [dict get $added $kind] {
        puts $out "    $line"
    }
}
puts $out "Cells removed as dead logic: [llength $gone]"
foreach cell [dict get $edit removed] {
    puts $out "    [join $cell]"
}
puts $out "Nets removed with them: [llength [dict get $edit removed_nets]]"
puts $out "Differences from the plan's dead cells: [llength [dict get $edit plan_differences]]"
foreach line [dict get $edit plan_differences] {
    puts $out "    $line"
}
puts $out "Cells resized: [llength $resized]"
foreach line $resized {
    puts $out "    $line"
}
puts $out "Cells moved: [llength $moved]"
puts $out "Spare cells: [dict size [dict get $spares_now cells]] with [dict size [dict get $spares_now nets]] tie nets,\
           [llength $spare_changes] changed, [llength $spare_wires] tie net wires moved by the router"
foreach name $spare_wires {
    puts $out "    $name"
}

puts $out "\nNets rerouted: [llength $rerouted] ($new_nets new, [expr {[llength $rerouted] - $new_nets - [llength $made_way]}]\
           with changed pins, [llength $made_way] with the same pins)"
foreach name $rerouted {
    puts $out "    $name"
}
puts $out "Rerouted with the same pins (moved by the router to make way, or cleared for pin access):\
           [llength $made_way]"
foreach name $made_way {
    puts $out "    $name"
}

puts $out "\nScan chain"
foreach line [dict get $edit chain_changes] {
    puts $out "    $line"
}
puts $out "Clock leaf"
foreach line [dict get $edit clock_leaves] {
    puts $out "    $line"
}

puts $out "\nWorst slack (ps)  setup before  setup after  hold before  hold after"
foreach corner [dict keys $corners] {
    puts $out [format "  %-15s %12s %12s %12s %11s" $corner \
        [dict get $edit slack_before $corner setup] [dict get $slack_after $corner setup] \
        [dict get $edit slack_before $corner hold] [dict get $slack_after $corner hold]]
}
foreach side {max min} {
    if {![dict exists $worst_new $side]} {
        dict set worst_new $side untimed
    }
}
puts $out "Worst slack at the [llength $ends] ends of the new paths: setup [dict get $worst_new max],\
           hold [dict get $worst_new min] (12_final.eco_paths.txt)"
puts $out "\nRouter violations: [dict get $route violations] after the detailed route, $repair_violations after repair"
puts $out "Antenna violations: [dict get $route antennas] after the detailed route, [check_antennas] at the end"
close $out
puts "summary: $reports/eco_summary.txt"
