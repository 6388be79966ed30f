source flow/config.tcl

read_views
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_constraints

# OUTLINE
lassign [planned_core] core_width core_height
set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}]] \
    -core_area [list $x0 $y0 $x1 $y1]
source $platform/openRoad/make_tracks.tcl
puts "core [format %.3f $core_width] x [format %.3f $core_height] um"

# MACROS
proc instances_of {master} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

proc master_size {master} {
    set cell [[ord::get_db] findMaster $master]
    list [ord::dbu_to_microns [$cell getWidth]] [ord::dbu_to_microns [$cell getHeight]]
}

# place_macro moves a macro until its M4 pins sit on tracks. Each origin is first brought down to
# that grid, so that no macro is pushed over the core edge or onto its neighbour.
proc track_below {y} {
    expr {floor($y / 0.048 + 1e-6) * 0.048}
}

set l2 [instances_of fakeram_256x128]
set walk_cache [instances_of fakeram7_128x64]
set miss_queue [instances_of fakeregfile_32x46]
set fault_buffer [instances_of fakeregfile_64x64]
lassign [master_size fakeram_256x128] l2_width l2_height
lassign [master_size fakeram7_128x64] wc_width wc_height
lassign [master_size fakeregfile_32x46] mq_width mq_height
lassign [master_size fakeregfile_64x64] fb_width fb_height

proc site_near {x} {
    global x0 site_width
    expr {$x0 + round(($x - $x0) / $site_width) * $site_width}
}

set macro_top $y1
set l2_y [track_below [expr {$macro_top - $l2_height}]]
set hung_bottom {}
if {$macro_row eq "base"} {
    # The macro row along the north edge, west to east: second-level pair 0, the register column,
    # second-level pair 1 and the walk cache. Each pair is mirrored so that both pin edges face the
    # channel between them, which holds that pair's compare logic. Backs without pins abut.
    set column_width [expr {4 * $l2_width + 2 * $wc_width + $fb_width}]
    set channel [expr {($core_width - $column_width) / 4.0}]
    if {$channel < $min_channel} {
        error "channels of [format %.2f $channel] um leave rows too short for taps; the core must be wider"
    }
    set l2_x [list $x0 \
                  [expr {$x0 + $l2_width + $channel}] \
                  [expr {$x0 + 2 * $l2_width + 2 * $channel + $fb_width}] \
                  [expr {$x0 + 3 * $l2_width + 3 * $channel + $fb_width}]]
    foreach name $l2 x $l2_x orient {MY R0 MY R0} {
        place_macro -macro_name $name -location [list $x $l2_y] -orientation $orient
    }

    # Register column: the fault buffer at the north edge under the register port pins, the miss
    # queue below it toward the ports. All four face east into the rows of the register logic.
    # Stacked macros keep a gap, because their M4 pins and obstructions reach the top and bottom
    # edges: abutted, they broke M4 spacing and left pins at the joint without access.
    set column_x [expr {[lindex $l2_x 1] + $l2_width}]
    set y [expr {$macro_top + $stack_gap}]
    foreach name $fault_buffer {
        set y [track_below [expr {$y - $stack_gap - $fb_height}]]
        place_macro -macro_name $name -location [list $column_x $y] -orientation MY
    }
    foreach name $miss_queue {
        set y [track_below [expr {$y - $stack_gap - $mq_height}]]
        place_macro -macro_name $name -location [list $column_x $y] -orientation MY
    }

    # Walk cache: one way per stack (data and tag), the two stacks facing each other across the
    # walkers' channel, the east stack flush with the east edge.
    set wc_west [expr {[lindex $l2_x 3] + $l2_width}]
    set wc_east [expr {$x1 - $wc_width}]
    set wc_upper [track_below [expr {$macro_top - $wc_height}]]
    set wc_bottom [track_below [expr {$wc_upper - $stack_gap - $wc_height}]]
    foreach {upper lower} $walk_cache x [list $wc_west $wc_east] orient {MY R0} {
        place_macro -macro_name $upper -location [list $x $wc_upper] -orientation $orient
        place_macro -macro_name $lower -location [list $x $wc_bottom] -orientation $orient
    }
} elseif {$macro_row eq "compact"} {
    # The derivative's row, west to east: second-level pair 0, pair 1 and the walk cache, with
    # three channels. Each pair is mirrored so that both pin edges face the channel between them,
    # and the pairs stand back to back, since way 1 and way 2 carry no pins on their backs. The
    # west walk-cache stack stands against way 3's back and faces the walkers' channel.
    set column_width [expr {4 * $l2_width + 2 * $wc_width}]
    set channel [expr {($core_width - $column_width) / 3.0}]
    if {$channel < $min_channel} {
        error "channels of [format %.2f $channel] um leave rows too short for taps; the core must be wider"
    }
    set l2_x [list $x0 \
                  [expr {$x0 + $l2_width + $channel}] \
                  [expr {$x0 + 2 * $l2_width + $channel}] \
                  [expr {$x0 + 3 * $l2_width + 2 * $channel}]]
    foreach name $l2 x $l2_x orient {MY R0 MY R0} {
        place_macro -macro_name $name -location [list $x $l2_y] -orientation $orient
    }

    set wc_west [expr {[lindex $l2_x 3] + $l2_width}]
    set wc_east [expr {$x1 - $wc_width}]
    set wc_upper [track_below [expr {$macro_top - $wc_height}]]
    set wc_bottom [track_below [expr {$wc_upper - $stack_gap - $wc_height}]]
    foreach {upper lower} $walk_cache x [list $wc_west $wc_east] orient {MY R0} {
        place_macro -macro_name $upper -location [list $x $wc_upper] -orientation $orient
        place_macro -macro_name $lower -location [list $x $wc_bottom] -orientation $orient
    }

    # The register files hang one gap under the row in back-to-back pairs, level with each other at
    # the top, each pair centred on a joint of the row where two macros stand back to back: the
    # fault buffer under pair 0 and pair 1, facing both pairs' channels, and the miss queue under
    # way 3 and the west walk-cache stack, facing pair 1's channel and the walkers' channel.
    set files_top [expr {$l2_y - $stack_gap}]
    proc hang_pair {names width height joint top} {
        global stack_gap
        set y [track_below [expr {$top - $height}]]
        set west [site_near [expr {$joint - $stack_gap / 2.0 - $width}]]
        set east [site_near [expr {$joint + $stack_gap / 2.0}]]
        lassign $names first second
        place_macro -macro_name $first -location [list $west $y] -orientation R0
        place_macro -macro_name $second -location [list $east $y] -orientation MY
        return $y
    }
    set fb_y [hang_pair $fault_buffer $fb_width $fb_height [lindex $l2_x 2] $files_top]
    set mq_y [hang_pair $miss_queue $mq_width $mq_height $wc_west $files_top]
    set hung_bottom [expr {min($fb_y, $mq_y)}]
    set register_pins [list [expr {[lindex $l2_x 2] + $l2_width + $macro_halo}] [expr {[lindex $l2_x 3] - $macro_halo}]]
} elseif {$macro_row eq "large_tlb"} {
    # The large-TLB derivative's row: eight second-level macros in four pairs by way, bank 0
    # mirrored and bank 1 upright, so that both pin edges face the pair's channel, which holds the
    # way's bank select and compare. Neighbouring pairs stand back to back.
    set column_width [expr {8 * $l2_width}]
    set channel [expr {($core_width - $column_width) / 4.0}]
    if {$channel < $min_channel} {
        error "channels of [format %.2f $channel] um leave rows too short for taps; the core must be wider"
    }
    set pair_width [expr {2 * $l2_width + $channel}]
    set l2_x {}
    for {set pair 0} {$pair < 4} {incr pair} {
        lappend l2_x [expr {$x0 + $pair * $pair_width}] [expr {$x0 + $pair * $pair_width + $l2_width + $channel}]
    }

    # place_macro rounds the origin to its own grid, which can bring a macro onto the back of its
    # western neighbour: such a macro moves east a site at a time.
    set east_edge $x0
    set placed_x {}
    foreach name $l2 x $l2_x orient {MY R0 MY R0 MY R0 MY R0} {
        set x [expr {max($x, $east_edge)}]
        while 1 {
            place_macro -macro_name $name -location [list $x $l2_y] -orientation $orient
            set box [[[ord::get_db_block] findInst $name] getBBox]
            if {[ord::dbu_to_microns [$box xMin]] >= $east_edge - 1e-6} break
            set x [expr {$x + $site_width}]
        }
        lappend placed_x [ord::dbu_to_microns [$box xMin]]
        set east_edge [ord::dbu_to_microns [$box xMax]]
    }
    set l2_x $placed_x
    set joints [lmap pair {1 2 3} {expr {$x0 + $pair * $pair_width}}]

    # Register files in back-to-back pairs one gap under the row: the fault buffer under the first
    # joint, the miss queue under the centre joint.
    set files_top [expr {$l2_y - $stack_gap}]
    proc hang_pair {names width height joint top} {
        global stack_gap
        set y [track_below [expr {$top - $height}]]
        set west [site_near [expr {$joint - $stack_gap / 2.0 - $width}]]
        set east [site_near [expr {$joint + $stack_gap / 2.0}]]
        lassign $names first second
        place_macro -macro_name $first -location [list $west $y] -orientation R0
        place_macro -macro_name $second -location [list $east $y] -orientation MY
        return $y
    }
    set fb_y [hang_pair $fault_buffer $fb_width $fb_height [lindex $joints 0] $files_top]
    set mq_y [hang_pair $miss_queue $mq_width $mq_height [lindex $joints 1] $files_top]

    # Walk cache: one way per stack (data over tag), the two stacks back to back under the east end
    # of the row, pins facing out. Either as far east as the strip of rows beside the memory-port
    # pins allows, or with its east halo at the west edge of pair 3's channel, which then opens
    # downward.
    set block_width [expr {2 * $wc_width}]
    if {$walk_cache_place eq "east"} {
        set wc_east_edge [expr {$x1 - $wc_edge_strip - $macro_halo}]
    } elseif {$walk_cache_place eq "west"} {
        set wc_east_edge [expr {[lindex $joints 2] + $l2_width - $macro_halo}]
    } else {
        error "unknown walk-cache place $walk_cache_place"
    }
    set wc_west [site_near [expr {$wc_east_edge - $block_width}]]
    set wc_east [expr {$wc_west + $wc_width}]
    set wc_upper [track_below [expr {$files_top - $wc_height}]]
    set wc_bottom [track_below [expr {$wc_upper - $stack_gap - $wc_height}]]
    foreach {upper lower} $walk_cache x [list $wc_west $wc_east] orient {R0 MY} {
        place_macro -macro_name $upper -location [list $x $wc_upper] -orientation $orient
        place_macro -macro_name $lower -location [list $x $wc_bottom] -orientation $orient
    }
    set hung_bottom [expr {min($fb_y, $mq_y, $wc_bottom)}]
    set memory_top [expr {$l2_y - $macro_halo}]
    set register_pins [list [expr {[lindex $l2_x 2] + $l2_width + $macro_halo}] [expr {[lindex $l2_x 3] - $macro_halo}]]
} else {
    error "unknown macro row $macro_row"
}
if {![info exists memory_top]} {
    set memory_top [expr {$wc_bottom - $macro_halo}]
}

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# PINS
proc spread_pins {ports side from to layer} {
    global x0 y0 x1 y1 core_margin
    set count [llength $ports]
    set step [expr {($to - $from) / max($count, 1)}]
    set at [expr {$from + $step / 2.0}]
    foreach port $ports {
        switch $side {
            west  { set location [list 0 $at] }
            east  { set location [list [expr {$x1 + $core_margin}] $at] }
            south { set location [list $at 0] }
            north { set location [list $at [expr {$y1 + $core_margin}]] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set at [expr {$at + $step}]
    }
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [lsort -dictionary [get_ports $pattern]] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

# Port bands under the macro row and its row band, port 0 southmost. Requests and returns enter
# west, translations leave east, each inside its own band.
if {$macro_row eq "base"} {
    set band_height [expr {($l2_y - $row_band - $y0) / 4.0}]
} else {
    set band_height [expr {([port_band_top $l2_y $hung_bottom] - $y0) / 4.0}]
}
for {set p 0} {$p < 4} {incr p} {
    set bottom [expr {$y0 + $p * $band_height}]
    set top [expr {$bottom + $band_height}]
    spread_pins [port_names [list req${p}_valid req${p}_va* req${p}_asid* req${p}_tag* req${p}_write \
                                  req${p}_user req${p}_ready ret${p}_*]] west $bottom $top M4
    spread_pins [port_names [list xlt${p}_*]] east $bottom $top M4
}

# Memory port on the east edge of the north half, under the walk cache and beside the walkers, or
# in the large-TLB derivative from the top port band to the row's halo.
if {$macro_row eq "base"} {
    set memory_bottom [expr {($y0 + $y1) / 2.0}]
} else {
    set memory_bottom [memory_port_bottom $y0 $y1 [expr {$y0 + 4 * $band_height}]]
}
spread_pins [port_names {mem_req_* mem_rsp_*}] east $memory_bottom $memory_top M4

# Register port, interrupt and clock phase enable on the north edge over the channel of the
# register logic: in the base east of the register column, in the derivative pair 1's channel.
if {$macro_row eq "base"} {
    set register_pins [list [expr {$column_x + $fb_width + $macro_halo}] [expr {[lindex $l2_x 2] - $macro_halo}]]
}
spread_pins [port_names {clk_axi_en axi_* irq_fault}] north {*}$register_pins M5

# Clock, resets and test controls at the south centre. The chains are stitched by column, so each
# chain's scan_in and scan_out sit at the two ends of its own slot of the south edge.
set centre [expr {($x0 + $x1) / 2.0}]
spread_pins [port_names {scan_en rst_n clk rst_axi_n test_mode}] south [expr {$centre - 1.0}] [expr {$centre + 1.0}] M5
set slot [expr {$core_width / $scan_chains}]
for {set i 0} {$i < $scan_chains} {incr i} {
    set left [expr {$x0 + $i * $slot}]
    spread_pins [list "scan_in\[$i\]"] south [expr {$left + 0.2 * $slot}] [expr {$left + 0.2 * $slot}] M5
    spread_pins [list "scan_out\[$i\]"] south [expr {$left + 0.8 * $slot}] [expr {$left + 0.8 * $slot}] M5
}

# TAPS
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# MACRO CHECK
set boxes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}] left bottom right top
    if {[$box xMin] < $left || [$box yMin] < $bottom || [$box xMax] > $right || [$box yMax] > $top} {
        error "macro [$inst getName] lies outside the core"
    }
    foreach {other placed} $boxes {
        lassign $placed a b c d
        if {[$box xMin] < $c && $a < [$box xMax] && [$box yMin] < $d && $b < [$box yMax]} {
            error "macro [$inst getName] overlaps $other"
        }
    }
    lappend boxes [$inst getName] $outline
}

save_stage 2_floorplan
