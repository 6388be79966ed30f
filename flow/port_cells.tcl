# PORT CELLS
# The cells of each port: its flops by name, and every other cell by a vote of its neighbours,
# breadth first from the named cells over signal nets of up to 32 pins, then over every signal
# net. The clock tree, the resets and the spares join no unit.
proc unit_of_name {name} {
    set name [string map {\\ {}} $name]
    if {[string match spare_* $name]} { return spare }
    if {[regexp {^u_port([0-3])\.} $name -> port]} { return port$port }
    if {[regexp {^(clkbuf_|u_core_reset\.|u_axi_reset\.|u_axi_clock_gate\.)} $name]} { return clock }
    if {[regexp {^(u_registers|u_miss_path)\.} $name]} { return other }
    return {}
}

proc port_cells {block} {
    set unit [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ni {CORE CORE_TIELOW CORE_TIEHIGH BLOCK}} continue
        set named [unit_of_name [$inst getName]]
        if {$named ne {}} { dict set unit [$inst getId] $named }
    }
    foreach max_fanout {32 1000000} {
        set members {}
        set nets_of [dict create]
        foreach net [$block getNets] {
            if {[$net getSigType] ne "SIGNAL"} continue
            set iterms [$net getITerms]
            if {[llength $iterms] < 2 || [llength $iterms] > $max_fanout} continue
            set ids {}
            foreach iterm $iterms {
                set id [[$iterm getInst] getId]
                if {[dict exists $unit $id] && [dict get $unit $id] in {clock spare}} continue
                lappend ids $id
            }
            if {[llength $ids] < 2} continue
            set index [llength $members]
            lappend members $ids
            foreach id $ids { dict lappend nets_of $id $index }
        }
        set frontier [dict keys $unit]
        while {[llength $frontier] > 0} {
            set votes [dict create]
            foreach id $frontier {
                if {![dict exists $nets_of $id]} continue
                set from [dict get $unit $id]
                if {$from in {clock spare}} continue
                foreach index [dict get $nets_of $id] {
                    foreach other [lindex $members $index] {
                        if {![dict exists $unit $other]} { dict incr votes $other,$from }
                    }
                }
            }
            set best [dict create]
            dict for {key count} $votes {
                lassign [split $key ,] id candidate
                if {![dict exists $best $id] || $count > [lindex [dict get $best $id] 1]} {
                    dict set best $id [list $candidate $count]
                }
            }
            set frontier {}
            dict for {id choice} $best {
                dict set unit $id [lindex $choice 0]
                lappend frontier $id
            }
        }
    }
    set cells [dict create]
    foreach inst [$block getInsts] {
        set id [$inst getId]
        if {[dict exists $unit $id] && [string match port* [dict get $unit $id]]} {
            dict lappend cells [string index [dict get $unit $id] end] $inst
        }
    }
    return $cells
}
