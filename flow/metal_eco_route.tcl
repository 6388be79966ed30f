# METAL-ONLY ECO, ROUTES
# A scratch session from the edited DEF: every net but those that the edit touched becomes a
# special net whose shapes the router must keep clear of, so it routes the touched nets alone and
# cannot move a neighbour or a clock trunk. The routes are spliced into the edited DEF afterwards.
# The edited database itself is not read here, since the router stops on it.
source flow/config.tcl
read_physical
read_def $results/11_metal_edit.def
set block [ord::get_db_block]

set file [open $reports/metal_eco_nets.txt]
set routed [split [string trim [read $file]] \n]
close $file
foreach name $routed { dict set touched $name 1 }
set file [open $reports/metal_eco_branches.txt]
set branches [split [string trim [read $file]] \n]
close $file

# A routed wire as fixed shapes of a special wire of the same net
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc hold_wire {net} {
    global iterator shape
    set wire [$net getWire]
    if {$wire eq "NULL"} return
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
}

# HELD NETS
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    hold_wire $net
    $net setSpecial
    incr held
}

# BRANCHES
# A net that only gains pins keeps its wire as fixed shapes of its own. Its wire piece nearest to
# the new pins becomes a scratch port, which the new pins alone are routed to, so the router draws
# the branch and nothing else. Old pins are left out: the old wire already covers their access.
proc box_distance {box point} {
    set x [lindex $point 0]
    set y [lindex $point 1]
    set dx [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
    set dy [expr {$y < [$box yMin] ? [$box yMin] - $y : ($y > [$box yMax] ? $y - [$box yMax] : 0)}]
    expr {$dx + $dy}
}
set index 0
set left [open $reports/metal_eco_branch_pins.txt w]
foreach branch $branches {
    set net [$block findNet [lindex $branch 0]]
    set new_pins [lrange $branch 2 end]
    hold_wire $net
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {$pin ni $new_pins} {
            set box [$iterm getBBox]
            puts $left "[$net getName] $pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            $iterm disconnect
            continue
        }
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set best ""
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer ni {M2 M3 M4}} continue
            set distance [box_distance $box $centre]
            if {$best eq "" || $distance < $best_distance} {
                set best $box
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { error "metal ECO route: [$net getName] has no wire on M2 to M4 to join" }
    set port [odb::dbBTerm_create $net eco_branch_$index]
    $port setIoType INOUT
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin [$best getTechLayer] [$best xMin] [$best yMin] [$best xMax] [$best yMax]
    $pin setPlacementStatus FIRM
    puts "metal ECO route: [$net getName] joins its [[$best getTechLayer] getName] wire at [ord::dbu_to_microns [expr {round($best_distance)}]] um"
    odb::dbSBox_destroy $best
    incr index
}
puts "metal ECO route: $held nets held, [llength $routed] to route, [llength $branches] of them as branches"

# LAYERS
# The lowest layers that the routes reach, M1 to M4 unless the trial shows that they do not
set top_layer M4
if {[info exists ::env(ECO_TOP_LAYER)] && $::env(ECO_TOP_LAYER) ne ""} {
    set top_layer $::env(ECO_TOP_LAYER)
}
set_routing_layers -signal M2-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.2
global_route -guide_file $results/11_metal_route.guide -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $reports/metal_eco_route.drc \
    -droute_end_iter 64 -verbose 1

# The router's report also lists the old wires of branches against the old pins that this session
# left out; the splice step sorts those from the rest.
close $left
write_def $results/11_metal_routed_scratch.def
