source flow/config.tcl
load_stage 6_scan_stitch

set block [ord::get_db_block]
set db [ord::get_db]

# CORE, MACROS AND HALOS
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

# The macro row's lower edge is the lowest bottom among the macros on the north edge. Macros hung
# under the row in a derivative have their tops below it.
set row_bottom $core_y1
foreach box $macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {abs($by1 - $core_y1) < 0.5} { set row_bottom [expr {min($row_bottom, $by0)}] }
}
set hung_bottom {}
foreach box $macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$by1 < $row_bottom} {
        set hung_bottom [expr {$hung_bottom eq "" ? $by0 : min($hung_bottom, $by0)}]
    }
}

# REGIONS
# Port bands and the row band as the floorplan lays them out, then the channels between macro
# columns and the rows under columns that end above the macro row's edge. A column is a group of
# macros whose x extents overlap.
set regions {}
if {$macro_row eq "base"} {
    set band_top [expr {$row_bottom - $row_band}]
} else {
    set band_top [port_band_top $row_bottom $hung_bottom]
}
set band_height [expr {($band_top - $core_y0) / 4.0}]
for {set band 0} {$band < 4} {incr band} {
    set bottom [expr {$core_y0 + $band * $band_height}]
    lappend regions [list band$band $core_x0 $bottom $core_x1 [expr {$bottom + $band_height}]]
}
lappend regions [list rowband $core_x0 $band_top $core_x1 $row_bottom]

set columns {}
foreach box [lsort -real -index 0 $macro_boxes] {
    lassign $box bx0 by0 bx1 by1
    # A macro hung under the row is no part of a column; the clusters keep clear of it.
    if {$by1 < $row_bottom} continue
    if {[llength $columns] > 0} {
        lassign [lindex $columns end] cx0 cx1 cy0
        if {$bx0 < $cx1 - 1e-3} {
            lset columns end [list $cx0 [expr {max($cx1, $bx1)}] [expr {min($cy0, $by0)}]]
            continue
        }
    }
    lappend columns [list $bx0 $bx1 $by0]
}

set west $core_x0
set channel 0
set stack 0
foreach column [concat $columns [list [list $core_x1 $core_x1 $row_bottom]]] {
    lassign $column cx0 cx1 cy0
    if {$cx0 - $west > $min_channel / 2} {
        lappend regions [list channel$channel $west $row_bottom $cx0 $core_y1]
        incr channel
    }
    if {$cy0 - $row_bottom > 2 * $row_height} {
        lappend regions [list stack$stack $cx0 $row_bottom $cx1 $cy0]
        incr stack
    }
    set west $cx1
}

# CLUSTER
# Two rows of cells, the flop and the tie cells in one, the gates in the other. The index counts
# cells of one type within the cluster.
set spare_pitch 20.0
set cluster_rows {
    {TIELOx1 SDFHx1 INVx1 INVx1 TIEHIx1}
    {NAND2xp5 NAND2xp5 NOR2xp33 NOR2xp33 AOI22xp5 OAI21xp5 XNOR2xp5 BUFx2 HB1xp67}
}
set spare_suffix _ASAP7_75t_R

proc row_width {cells} {
    set width 0
    foreach cell $cells {
        incr width [[[ord::get_db] findMaster $cell$::spare_suffix] getWidth]
    }
    return $width
}
set cluster_width [tcl::mathfunc::max {*}[lmap cells $cluster_rows {row_width $cells}]]

# ROWS AND OBSTACLES
# A cluster needs free sites in two adjacent rows, outside every macro halo and clear of the taps
# and every other fixed cell.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set rows [lsort -integer -index 0 $rows]
set row_pitch [expr {[lindex $rows 1 0] - [lindex $rows 0 0]}]

set halo_dbu [ord::microns_to_dbu $macro_halo]
set obstacles {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} continue
    set box [$inst getBBox]
    set grow [expr {[[$inst getMaster] isBlock] ? $halo_dbu : 0}]
    lappend obstacles [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                           [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}

proc overlaps {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return 1 }
    }
    return 0
}

proc row_holds {y x0 x1} {
    foreach row $::rows {
        lassign $row row_y rx0 rx1
        if {$row_y == $y && $rx0 <= $x0 && $x1 <= $rx1} { return 1 }
    }
    return 0
}

# The free place nearest a grid point, by Manhattan distance from the cluster's centre
proc cluster_place {x y {reach_um 10.0}} {
    global rows row_pitch cluster_width obstacles
    set site [lindex $rows 0 4]
    set origin [lindex $rows 0 1]
    set candidates {}
    foreach row_y [lsort -unique -integer [lmap row $rows {lindex $row 0}]] {
        lappend candidates [list [expr {abs($row_y + $row_pitch - $y)}] $row_y]
    }
    set reach [ord::microns_to_dbu $reach_um]
    set best {}
    set best_cost 1e18
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate dy row_y
        if {$dy >= $best_cost || $dy > $reach} break
        set top [expr {$row_y + 2 * $row_pitch}]
        set near {}
        foreach box $obstacles {
            if {[lindex $box 1] < $top && $row_y < [lindex $box 3]} { lappend near $box }
        }
        set start [expr {$origin + round(($x - $cluster_width / 2.0 - $origin) / double($site)) * $site}]
        for {set step 0} {$dy + $step * $site < $best_cost && $step * $site <= $reach} {incr step} {
            foreach x0 [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                set x1 [expr {$x0 + $cluster_width}]
                if {[overlaps $near $x0 $row_y $x1 $top]} continue
                if {![row_holds $row_y $x0 $x1] || ![row_holds [expr {$row_y + $row_pitch}] $x0 $x1]} continue
                set cost [expr {$dy + abs($x0 + $cluster_width / 2.0 - $x)}]
                if {$cost < $best_cost} {
                    set best [list $x0 $row_y]
                    set best_cost $cost
                }
            }
            if {[llength $best] > 0 && $best_cost <= $dy + $step * $site} break
        }
    }
    return $best
}

proc row_orient {y} {
    foreach row $::rows {
        if {[lindex $row 0] == $y} { return [lindex $row 3] }
    }
    error "no row at $y"
}

# SPARES
# Every input on the cluster's low tie, the flop's clock on clk, every output open.
set clock_net [[$block findBTerm clk] getNet]
set count 0
set clusters 0
set spares {}
foreach region $regions {
    lassign $region name x0 y0 x1 y1
    set columns_in [expr {max(1, int(ceil(($x1 - $x0) / $spare_pitch - 1e-6)))}]
    set rows_in [expr {max(1, int(ceil(($y1 - $y0) / $spare_pitch - 1e-6)))}]
    set pitch_x [expr {($x1 - $x0) / $columns_in}]
    set pitch_y [expr {($y1 - $y0) / $rows_in}]
    for {set i 0} {$i < $columns_in} {incr i} {
        for {set j 0} {$j < $rows_in} {incr j} {
            set gx [ord::microns_to_dbu [expr {$x0 + ($i + 0.5) * $pitch_x}]]
            set gy [ord::microns_to_dbu [expr {$y0 + ($j + 0.5) * $pitch_y}]]
            set place [cluster_place $gx $gy]
            # A grid point inside a macro hung under the row looks twice as far for free rows.
            if {[llength $place] == 0} {
                set place [cluster_place $gx $gy 20.0]
            }
            if {[llength $place] == 0} {
                error "no free place for a spare cluster near grid point $i $j of $name"
            }
            lassign $place cx cy
            # Two grid points beside one macro can find the same free place.
            lappend obstacles [list $cx $cy [expr {$cx + $cluster_width}] [expr {$cy + 2 * $row_pitch}]]
            set cluster ${name}_${i}_$j
            set tie_low [odb::dbNet_create $block spare_${cluster}_tie_low]
            set tie_high [odb::dbNet_create $block spare_${cluster}_tie_high]
            set used {}
            set row_y $cy
            foreach cells $cluster_rows {
                set x $cx
                foreach cell $cells {
                    set master [$db findMaster $cell$spare_suffix]
                    set index [expr {[dict exists $used $cell] ? [dict get $used $cell] : 0}]
                    dict set used $cell [expr {$index + 1}]
                    set inst [odb::dbInst_create $block $master spare_${cluster}_${cell}_$index]
                    $inst setOrient [row_orient $row_y]
                    $inst setLocation $x $row_y
                    $inst setPlacementStatus LOCKED
                    foreach iterm [$inst getITerms] {
                        set pin [[$iterm getMTerm] getName]
                        if {[$iterm isInputSignal]} {
                            if {$pin eq "CLK"} {
                                $iterm connect $clock_net
                            } else {
                                $iterm connect $tie_low
                            }
                        }
                    }
                    switch -glob $cell {
                        TIELO* { [$inst findITerm L] connect $tie_low }
                        TIEHI* { [$inst findITerm H] connect $tie_high }
                    }
                    lappend spares $inst
                    set x [expr {$x + [$master getWidth]}]
                    incr count
                }
                set row_y [expr {$row_y + $row_pitch}]
            }
            incr clusters
        }
    }
    puts "[format %-9s $name] [format %7.2f $x0] [format %7.2f $y0] [format %7.2f $x1] [format %7.2f $y1]: $columns_in x $rows_in clusters, pitch [format %.2f $pitch_x] x [format %.2f $pitch_y] um"
}
puts "$count spare cells in $clusters clusters"

# PROTECTION
# Supply pins are joined before any spare is marked, since a marked cell keeps open supply pins.
# The flops stay unmarked, because the tree builder moves their clock pins to a leaf.
connect_supplies
foreach inst $spares {
    if {[string match SDFH* [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}

save_stage 6_spare_cells
