set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_32x46 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# UNITS BY NAME
# Flops and macros keep their hierarchical names. The clock tree, the clock gate and the reset
# synchronizers form one group of their own, and every other cell is assigned below.
proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[string match spare_* $name]} { return spare }
    if {[regexp {^u_port([0-3])\.} $name -> port]} { return port$port }
    if {[regexp {^(clkbuf_|u_core_reset\.|u_axi_reset\.|u_axi_clock_gate\.)} $name]} { return clock }
    if {[string match u_registers.* $name]} { return registers }
    if {[string match {u_miss_path.g_walker\[*} $name]} { return walkers }
    if {[string match {u_miss_path.g_port\[*} $name]} { return response_buffers }
    foreach {prefix unit} {u_miss_queue miss_queue u_arbiter arbiter u_l2_tlb l2_tlb
                           u_walk_cache walk_cache u_memory_port memory_port
                           u_fault_buffer fault_buffer u_invalidate invalidate} {
        if {[string match u_miss_path.$prefix.* $name]} { return $unit }
    }
    return {}
}

set unit [dict create]
set cells {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type ni {CORE CORE_TIELOW CORE_TIEHIGH BLOCK}} continue
    set id [$inst getId]
    lappend cells $inst
    set named [unit_of [$inst getName]]
    if {$named ne {}} { dict set unit $id $named }
}

# CONNECTIVITY
# Clock nets and nets of high fanout (scan enable, resets, test mode) would join unrelated
# units, so the first pass follows only ordinary signal nets of up to 32 pins. A second pass
# over every signal net then reaches the buffers of the high-fanout trees, which take the
# unit of most of their loads.
proc connect {max_fanout} {
    global block unit net_members inst_nets
    set net_members [dict create]
    set inst_nets [dict create]
    set net_index 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set iterms [$net getITerms]
        if {[llength $iterms] < 2 || [llength $iterms] > $max_fanout} continue
        set members {}
        foreach iterm $iterms {
            set id [[$iterm getInst] getId]
            if {[dict exists $unit $id] && [dict get $unit $id] in {clock spare}} continue
            lappend members $id
        }
        if {[llength $members] < 2} continue
        dict set net_members $net_index $members
        foreach id $members { dict lappend inst_nets $id $net_index }
        incr net_index
    }
}

# Breadth first from every assigned cell at once. A cell first reached in a layer takes the unit
# that most of its assigned neighbours in that layer hold.
proc spread {} {
    global unit net_members inst_nets
    set frontier [dict keys $unit]
    set layers 0
    while {[llength $frontier] > 0} {
        set votes [dict create]
        foreach id $frontier {
            if {![dict exists $inst_nets $id]} continue
            set from [dict get $unit $id]
            if {$from in {clock spare}} continue
            foreach net [dict get $inst_nets $id] {
                foreach other [dict get $net_members $net] {
                    if {[dict exists $unit $other]} continue
                    dict incr votes $other,$from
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
        incr layers
    }
    return $layers
}

connect 32
puts "first pass: [spread] layers, [dict size $unit] cells assigned"
connect 1000000
puts "second pass: [spread] layers, [dict size $unit] cells assigned"

# OUTPUT
proc box_text {box} {
    format "%d %d %d %d" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set out [open $::env(PICTURE_DATA) w]
puts $out "units [$block getDefUnits]"
puts $out "die [box_text [$block getDieArea]]"
puts $out "core [box_text [$block getCoreArea]]"
set unassigned 0
foreach inst $cells {
    set id [$inst getId]
    set master [$inst getMaster]
    if {[dict exists $unit $id]} {
        set assigned [dict get $unit $id]
    } else {
        set assigned none
        incr unassigned
    }
    set kind [expr {[$master isBlock] ? "macro" : "cell"}]
    puts $out "$kind [string map {\\ {}} [$inst getName]] [$master getName] $assigned [box_text [$inst getBBox]]"
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        puts $out "pin [string map {\\ {}} [$bterm getName]] [box_text [$bpin getBBox]]"
    }
}
close $out
puts "[llength $cells] cells, $unassigned without a unit"
