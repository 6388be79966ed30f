# METAL-ONLY ECO, CONNECTIONS
# Joins the spare cells that the hand mapping names to their nets on a copy of the base's final
# database. Nothing is added, removed, moved or resized: the stage stops if a cell count, master,
# place or orientation differs afterwards, or if a spare that the mapping does not use changed.
# The wires of every net whose pins change are removed; the route stage draws them again.
source flow/config.tcl
read_physical
read_db $::env(ECO_START)
set block [ord::get_db_block]

# MAPPING
proc read_mapping {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set kept {}
    foreach line [split $text \n] {
        if {![string match #* [string trim $line]]} { lappend kept $line }
    }
    set mapping [join $kept \n]
    if {[catch {dict size $mapping}]} { error "metal ECO: $path is not a Tcl dict" }
    foreach key {cells rewire} {
        if {![dict exists $mapping $key]} { error "metal ECO: $path has no $key" }
        if {[catch {dict size [dict get $mapping $key]}]} { error "metal ECO: $key in $path is not a Tcl dict" }
    }
    foreach key [dict keys $mapping] {
        if {$key ni {cells rewire}} { error "metal ECO: $path has an unknown key $key" }
    }
    return $mapping
}
set mapping [read_mapping $::env(ECO_SPARES)]

proc find_instance {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "metal ECO: no instance $name in the start" }
    return $inst
}

proc cluster_of {name} {
    if {![regexp {^(spare_.*)_[A-Za-z0-9]+_[0-9]+$} $name -> cluster]} {
        error "metal ECO: $name is not a spare cell"
    }
    return $cluster
}

# Every cell as the start has it, and the pins of the spares and their tie nets
proc cell_state {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}

proc spare_pins {block} {
    set pins {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            dict set pins [$inst getName]/[[$iterm getMTerm] getName] \
                [expr {$net eq "NULL" ? "-" : [$net getName]}]
        }
        dict set pins [$inst getName]/dont_touch [$inst isDoNotTouch]
    }
    foreach net [$block getNets] {
        if {[string match spare_* [$net getName]]} {
            dict set pins [$net getName]/dont_touch [$net isDoNotTouch]
        }
    }
    return $pins
}

set start_cells [cell_state $block]
set start_pins [spare_pins $block]

# A spare in use has every input on its cluster's tie net and no output net
dict for {name pins} [dict get $mapping cells] {
    set inst [find_instance $block $name]
    set tie [cluster_of $name]_tie_low
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { error "metal ECO: spare $name/$pin already drives [$net getName]" }
        } elseif {$pin ne "CLK" && ($net eq "NULL" || [$net getName] ne $tie)} {
            error "metal ECO: spare $name/$pin is not on $tie in the start"
        }
    }
    foreach pin [dict keys $pins] {
        if {[$inst findITerm $pin] eq "NULL"} { error "metal ECO: $name has no pin $pin" }
        if {$pin eq "CLK"} { error "metal ECO: $name/CLK stays on its clock leaf" }
    }
}

# EDITS
set touched {}
set lost {}
set gained {}
proc join_pin {block inst pin net_name} {
    global touched lost gained
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "metal ECO: [$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        dict set lost [$old getName] 1
        $iterm disconnect
    }
    dict lappend gained $net_name [$inst getName]/$pin
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match eco* $net_name]} { error "metal ECO: no net $net_name in the start" }
        set net [odb::dbNet_create $block $net_name]
    }
    $iterm connect $net
    dict set touched $net_name 1
}

dict for {name pins} [dict get $mapping cells] {
    set inst [find_instance $block $name]
    set tie_net [$block findNet [cluster_of $name]_tie_low]
    $inst setDoNotTouch 0
    $tie_net setDoNotTouch 0
    dict for {pin net_name} $pins {
        join_pin $block $inst $pin $net_name
    }
}
dict for {name pins} [dict get $mapping rewire] {
    set inst [find_instance $block $name]
    if {[string match spare_* [$inst getName]]} { error "metal ECO: rewire names the spare $name" }
    dict for {pin net_name} $pins {
        join_pin $block $inst $pin $net_name
    }
}
# The marks as the base set them: every spare but the flops, and the tie nets
dict for {name pins} [dict get $mapping cells] {
    set inst [find_instance $block $name]
    if {![string match SDFH* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    [$block findNet [cluster_of $name]_tie_low] setDoNotTouch 1
}

# CHECKS
set end_cells [cell_state $block]
if {[dict size $end_cells] != [dict size $start_cells]} {
    error "metal ECO: [dict size $start_cells] cells in the start, [dict size $end_cells] after the edits"
}
set changed 0
dict for {name state} $start_cells {
    if {![dict exists $end_cells $name] || [dict get $end_cells $name] ne $state} {
        puts "metal ECO: $name moved, resized or removed"
        incr changed
    }
}
if {$changed} { error "metal ECO: $changed cells changed" }
set end_pins [spare_pins $block]
set used [dict keys [dict get $mapping cells]]
set used_ties [lsort -unique [lmap name $used {string cat [cluster_of $name] _tie_low}]]
set changed 0
dict for {key value} $start_pins {
    set owner [lindex [split $key /] 0]
    if {$owner in $used || $owner in $used_ties} continue
    if {[dict get $end_pins $key] ne $value} {
        puts "metal ECO: unused spare item $key was $value, is [dict get $end_pins $key]"
        incr changed
    }
}
if {$changed} { error "metal ECO: $changed items of unused spares changed" }

# A net that only gains pins keeps its wire, and the route stage adds a branch from its pin nearest
# to the new ones. A new net, or one that loses a pin, loses its wire and is routed again whole.
proc pin_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set nets [lsort [dict keys $touched]]
set branches {}
foreach name $nets {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        error "metal ECO: net $name is left with fewer than two pins"
    }
    set wire [$net getWire]
    if {![dict exists $lost $name] && $wire ne "NULL"} {
        set new_pins [dict get $gained $name]
        set target [pin_centre [[find_instance $block [lindex [split [lindex $new_pins 0] /] 0]] findITerm \
            [lindex [split [lindex $new_pins 0] /] 1]]]
        set best ""
        set best_distance 0
        foreach iterm [$net getITerms] {
            set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {$pin in $new_pins} continue
            set centre [pin_centre $iterm]
            set distance [expr {abs([lindex $centre 0] - [lindex $target 0]) + abs([lindex $centre 1] - [lindex $target 1])}]
            if {$best eq "" || $distance < $best_distance} {
                set best $pin
                set best_distance $distance
            }
        }
        lappend branches [list $name $best {*}$new_pins]
        continue
    }
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set out [open $reports/metal_eco_nets.txt w]
puts $out [join $nets \n]
close $out
set out [open $reports/metal_eco_branches.txt w]
foreach branch $branches { puts $out $branch }
close $out
puts "metal ECO: [llength $used] spares joined, [dict size [dict get $mapping rewire]] base cells rewired, [llength $nets] nets to route, [llength $branches] of them as branches"

write_db $results/11_metal_edit.odb
write_def $results/11_metal_edit.def
