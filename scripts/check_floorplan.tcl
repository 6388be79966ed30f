source flow/config.tcl
read_physical
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set failures 0

proc report {ok name detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc microns {dbu} { ord::dbu_to_microns $dbu }

# ECO MODE
# ECO_SPARES names a metal-only ECO's spare mapping: the spares that it uses are judged as logic
# (their flop as a chain member), and ECO_BASE_LENGTHS gives the base's chain lengths, which every
# chain but the ECO's keeps.
set eco_used {}
set eco_mode [expr {[info exists ::env(ECO_SPARES)] && $::env(ECO_SPARES) ne ""}]
if {$eco_mode} {
    set file [open $::env(ECO_SPARES)]
    set kept {}
    foreach line [split [read $file] \n] {
        if {![string match #* [string trim $line]]} { lappend kept $line }
    }
    close $file
    set mapping [join $kept \n]
    if {[catch {dict keys [dict get $mapping cells]} eco_used]} {
        report 0 "spare use" "$::env(ECO_SPARES) is not a mapping with cells"
        set eco_used {}
    }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area [expr {$core_width * $core_height}]

# OUTLINE
lassign [planned_core] planned_width planned_height
set planned_area [expr {$planned_width * $planned_height}]
report [expr {abs($core_area / $planned_area - 1) < 0.01}] outline \
    "core [format %.2f $core_width] x [format %.2f $core_height] um, [format %.0f $core_area] um2 against [format %.0f $planned_area] planned"
report [expr {abs($core_height / $core_width - $aspect) < 0.01}] aspect \
    "height over width [format %.3f [expr {$core_height / $core_width}]]"

# UTILIZATION
# Counted as the sign-off counts it: cells and taps, no fill, plus macros, over the core. Before the
# clock tree and repair it must still leave the room that they take.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} { lappend macros $inst }
}
set used [expr {$cell_area / $core_area}]
if {[info exists utilization_ceiling]} {
    # A derivative's window: the ceiling on every database, the floor on the final one alone
    # (SPARE_CLOCK=leaf), since the tree, hold repair and sizing still add cells after placement.
    set final [expr {[info exists ::env(SPARE_CLOCK)] && $::env(SPARE_CLOCK) eq "leaf"}]
    set floor [expr {$final ? $utilization_floor : 0.0}]
    # Where the macro row and its channels, not the area, set the core's width, the core is larger
    # than the target asks, and the floor follows the planned area over that core.
    set row_width 0.0
    foreach {master count} $row_masters {
        set row_width [expr {$row_width + $count * [microns [[[ord::get_db] findMaster $master] getWidth]]}]
    }
    set area_width [expr {sqrt(($placed_cell_area + $macro_area) / $utilization / $aspect)}]
    set by_row [expr {$row_width + $row_channels * $min_channel > $area_width}]
    set window_note ""
    if {$by_row && $final} {
        set floor [expr {min($floor, ($placed_cell_area + $macro_area) / $core_area - ($utilization - $utilization_floor))}]
        set window_note ", floor lowered because the macro row sets the width"
    }
    report [expr {$used >= $floor && $used <= $utilization_ceiling}] utilization \
        "[format %.2f [expr {100 * $used}]]% of the core, window [format %.1f [expr {100 * $floor}]]% to [format %.1f [expr {100 * $utilization_ceiling}]]%$window_note"
} else {
    report [expr {$used <= $utilization}] utilization \
        "[format %.2f [expr {100 * $used}]]% of the core, target [format %.0f [expr {100 * $utilization}]]%"
}

# MACROS
foreach inst $macros {
    set orient [$inst getOrient]
    report [expr {$orient in {R0 MY}}] orientation "[$inst getName] $orient"
    report [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] fixed \
        "[$inst getName] [$inst getPlacementStatus]"
}

# KEEP-OUTS
set halo [ord::microns_to_dbu $macro_halo]
set intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $halo}]
    set bottom [expr {[$box yMin] - $halo}]
    set right [expr {[$box xMax] + $halo}]
    set top [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < $right && $left < [$area xMax] && [$area yMin] < $top && $bottom < [$area yMax]} {
            incr intruders
        }
    }
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock] || ![$other isPlaced]} continue
        set area [$other getBBox]
        if {[$area xMin] < $right && $left < [$area xMax] && [$area yMin] < $top && $bottom < [$area yMax]} {
            incr intruders
        }
    }
}
report [expr {$intruders == 0}] keep-outs "$intruders rows or cells within $macro_halo um of a macro"

# PIN SIDES
proc side_of {bterm} {
    global die die_width die_height
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge [ord::microns_to_dbu 0.5]
    if {$x <= [$die xMin] + $edge} { return [list west [microns $y]] }
    if {$x >= [$die xMax] - $edge} { return [list east [microns $y]] }
    if {$y <= [$die yMin] + $edge} { return [list south [microns $x]] }
    if {$y >= [$die yMax] - $edge} { return [list north [microns $x]] }
    return [list inside 0]
}

proc check_pins {name pattern side {low -1e9} {high 1e9}} {
    global block
    set count 0
    set wrong {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        incr count
        lassign [side_of $bterm] where at
        if {$where ne $side || $at < $low || $at > $high} { lappend wrong [$bterm getName] }
    }
    report [expr {$count > 0 && [llength $wrong] == 0}] "pins $name" \
        "$count on the $side edge, [llength $wrong] astray [lrange $wrong 0 4]"
}

set l2_bottom [microns [$core yMax]]
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set l2_bottom [expr {min($l2_bottom, [microns [[$inst getBBox] yMin]])}]
    }
}
set band_base [microns [$core yMin]]
if {$macro_row eq "base"} {
    set band_height [expr {($l2_bottom - $row_band - $band_base) / 4.0}]
} else {
    # Macros hung under the row have their tops below the second-level macros' bottom.
    set hung_bottom {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {[microns [$box yMax]] < $l2_bottom} {
            set bottom [microns [$box yMin]]
            set hung_bottom [expr {$hung_bottom eq "" ? $bottom : min($hung_bottom, $bottom)}]
        }
    }
    set band_height [expr {([port_band_top $l2_bottom $hung_bottom] - $band_base) / 4.0}]
}
for {set p 0} {$p < 4} {incr p} {
    set low [expr {$band_base + $p * $band_height}]
    set high [expr {$low + $band_height}]
    check_pins "requests $p" "req${p}_*" west $low $high
    check_pins "returns $p" "ret${p}_*" west $low $high
    check_pins "translations $p" "xlt${p}_*" east $low $high
}
# The memory port ends under the walk cache's halo where the walk cache stands in the row, and
# under the row's halo where it hangs below the row.
set walk_cache_bottom [microns [$core yMax]]
set walk_cache_top 0.0
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
        set walk_cache_bottom [expr {min($walk_cache_bottom, [microns [[$inst getBBox] yMin]])}]
        set walk_cache_top [expr {max($walk_cache_top, [microns [[$inst getBBox] yMax]])}]
    }
}
if {$walk_cache_top < $l2_bottom} {
    set memory_top [expr {$l2_bottom - $macro_halo}]
} else {
    set memory_top [expr {$walk_cache_bottom - $macro_halo}]
}
if {$macro_row eq "base"} {
    check_pins "memory port" "mem_*" east [expr {$die_height / 2}] $memory_top
} else {
    check_pins "memory port" "mem_*" east \
        [memory_port_bottom $band_base [microns [$core yMax]] [expr {$band_base + 4 * $band_height}]] $memory_top
}
check_pins "register port" "axi_*" north
check_pins "interrupt" irq_fault north
check_pins "clock enable" clk_axi_en north
set centre [expr {$die_width / 2}]
foreach pin {clk rst_n rst_axi_n} {
    check_pins $pin $pin south [expr {$centre - 5}] [expr {$centre + 5}]
}
foreach pattern {scan_en test_mode scan_in* scan_out*} {
    check_pins $pattern $pattern south
}

# PIN DENSITY
# A derivative keeps at least pin_tracks_min routing tracks of the pins' layer a pin over every
# stretch of pin_stretch um or more along every edge, counting every pin on the edge: from each pin
# to the first one at least pin_stretch away, the distance over the gaps between them.
if {[info exists pin_tracks_min]} {
    set tech [[ord::get_db] getTech]
    set along {}
    set pitch {}
    foreach bterm [$block getBTerms] {
        lassign [side_of $bterm] where at
        dict lappend along $where $at
        set layer [[lindex [$bterm getBPins] 0] getBoxes]
        set layer [[[lindex $layer 0] getTechLayer] getName]
        dict set pitch $where $layer [microns [[$tech findLayer $layer] getPitch]]
    }
    foreach where {west east north south} {
        if {![dict exists $along $where]} {
            report 0 "pin tracks $where" "no pins on the edge"
            continue
        }
        set positions [lsort -real [dict get $along $where]]
        set layers [dict get $pitch $where]
        set step [tcl::mathfunc::max {*}[dict values $layers]]
        set worst 1e9
        set worst_at {}
        set count [llength $positions]
        for {set i 0} {$i < $count} {incr i} {
            set start [lindex $positions $i]
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                if {[lindex $positions $j] - $start >= $pin_stretch - 1e-6} break
            }
            if {$j >= $count} break
            set tracks [expr {([lindex $positions $j] - $start) / ($j - $i) / $step}]
            if {$tracks < $worst} {
                set worst $tracks
                set worst_at [format "%.2f to %.2f um, %d pins" $start [lindex $positions $j] [expr {$j - $i + 1}]]
            }
        }
        if {$worst > 1e8} {
            report 0 "pin tracks $where" "$count pins span less than $pin_stretch um"
            continue
        }
        report [expr {$worst >= $pin_tracks_min - 1e-9}] "pin tracks $where" \
            "$count pins on [join [dict keys $layers] {, }], fewest tracks a pin [format %.2f $worst] at $worst_at, at least $pin_tracks_min"
    }
}

# SCAN CHAINS
# Each chain is followed from its scan_in port through the SI pins, across buffers and inverters
# that repair may have put on the way, to a scan_out port.
proc next_in_chain {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
        if {[regexp {^(BUF|INV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set found [next_in_chain [$output getNet]]
                    if {$found ne ""} { return $found }
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
    }
    return ""
}

# A spare flop that the walk meets is listed, not counted, so that the spare items below report
# it and the lengths and coverage stay those of the functional flops.
set lengths {}
set chained 0
set chain_faults {}
set chain_nets {}
set chained_spares {}
set eco_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set steps 0
    set last ""
    set end ""
    while {$net ne "NULL" && [incr steps] <= 100000} {
        dict set chain_nets [$net getName] 1
        set step [next_in_chain $net]
        if {$step eq ""} break
        lassign $step kind item
        if {$kind eq "port"} { set end $item; break }
        dict set chain_nets [[[$item findITerm SI] getNet] getName] 1
        if {[string match spare_* [$item getName]] && [$item getName] ni $eco_used} {
            lappend chained_spares [$item getName]
        } else {
            if {[$item getName] in $eco_used} { lappend eco_chains $chain }
            incr length
        }
        set last $item
        set net [[$item findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} { lappend chain_faults "chain $chain ends at '$end'" }
    foreach pattern $scan_exclude {
        if {$last ne "" && [string match $pattern [$last getName]]} {
            lappend chain_faults "chain $chain ends on synchronizer [$last getName]"
        }
    }
    lappend lengths $length
    incr chained $length
}
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && (![string match spare_* [$inst getName]] || [$inst getName] in $eco_used)} {
        incr scan_flops
    }
    if {[regexp {^(DFF|ASYNC_DFF)} $master]} { lappend plain_flops [$inst getName] }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
report [expr {[llength $lengths] == $scan_chains && [llength $chain_faults] == 0}] "scan chains" \
    "$scan_chains chains [join $chain_faults {; }]"
puts "INFO scan lengths: $lengths"
if {!$eco_mode} {
    report [expr {$longest - $shortest <= 1}] "scan balance" "$shortest to $longest flops a chain"
} else {
    set base [expr {[info exists ::env(ECO_BASE_LENGTHS)] ? $::env(ECO_BASE_LENGTHS) : ""}]
    set faults {}
    if {[llength $base] != $scan_chains} {
        lappend faults "no base lengths for $scan_chains chains"
    } else {
        for {set chain 0} {$chain < $scan_chains} {incr chain} {
            set added [llength [lsearch -all $eco_chains $chain]]
            set expected [expr {[lindex $base $chain] + $added}]
            if {[lindex $lengths $chain] != $expected} {
                lappend faults "chain $chain has [lindex $lengths $chain], not $expected"
            }
        }
    }
    set eco_list [lsort -unique -integer $eco_chains]
    report [expr {[llength $faults] == 0}] "scan balance" \
        "$shortest to $longest flops a chain; ECO chains $eco_list take [llength $eco_chains] spare flops, the others keep the base's lengths [join $faults {; }]"
}
report [expr {$chained == $scan_flops}] "scan coverage" "$chained of $scan_flops scan flops in chains"
set strays {}
foreach name $plain_flops {
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} { set excluded 1 }
    }
    if {!$excluded} { lappend strays $name }
}
report [expr {[llength $strays] == 0}] "scan exclusions" \
    "[llength $plain_flops] plain flops, [llength $strays] outside the synchronizers [lrange $strays 0 4]"

# SPARE CELLS
# A spare is named spare_<cluster>_<cell>_<index>, the cluster as <region>_<column>_<row> and the
# index counting the cells of one type in the cluster from 0.
set spare_reach 20.0
set spare_mix {NAND2xp5 2 NOR2xp33 2 INVx1 2 AOI22xp5 1 OAI21xp5 1 XNOR2xp5 1 BUFx2 1 HB1xp67 1
               SDFHx1 1 TIELOx1 1 TIEHIx1 1}
set spare_suffix _ASAP7_75t_R
set spare_gaps 0.5                        ;# um of gaps allowed in a cluster's widest row

set clusters {}
set misnamed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {[regexp {^spare_([a-z]+[0-9]*_[0-9]+_[0-9]+)_([A-Za-z0-9]+)_([0-9]+)$} $name -> cluster cell index]} {
        dict lappend clusters $cluster [list $inst $cell $index]
    } else {
        lappend misnamed $name
    }
}
set spare_flops {}
dict for {cluster members} $clusters {
    foreach member $members {
        set inst [lindex $member 0]
        if {[string match SDFH* [[$inst getMaster] getName]] && [$inst getName] ni $eco_used} { lappend spare_flops $inst }
    }
}
set have_spares [expr {[dict size $clusters] > 0}]

# Reach
# Along a row the distance to the nearest cluster is piecewise linear with breaks only at the
# clusters' left and right edges. Each row is therefore cut at those edges, and each piece is
# bounded by the nearest cluster to its left, the nearest to its right and those above or below
# it, rather than walking the row site by site.
set boxes {}
dict for {cluster members} $clusters {
    set box [[lindex $members 0 0] getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    foreach member $members {
        set box [[lindex $member 0] getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    dict set boxes $cluster [list $x0 $y0 $x1 $y1]
}
set box_list [dict values $boxes]
set box_count [llength $box_list]
set by_left {}
set by_right {}
set box_edges {}
for {set i 0} {$i < $box_count} {incr i} {
    lassign [lindex $box_list $i] x0 y0 x1 y1
    lappend by_left [list $i $x0]
    lappend by_right [list $i $x1]
    lappend box_edges $x0 $x1
}
set by_left [lsort -real -index 1 $by_left]
set by_right [lsort -real -index 1 $by_right]
set box_edges [lsort -real -unique $box_edges]

proc row_farthest {xs xe yc} {
    global box_list box_count by_left by_right box_edges
    set huge 1e18
    set dy [lmap box $box_list {
        lassign $box x0 y0 x1 y1
        expr {max(0, $y0 - $yc, $yc - $y1)}
    }]
    set right_min [lrepeat [expr {$box_count + 1}] $huge]
    for {set k [expr {$box_count - 1}]} {$k >= 0} {incr k -1} {
        lassign [lindex $by_left $k] i x0
        lset right_min $k [expr {min([lindex $right_min [expr {$k + 1}]], [lindex $dy $i] + $x0)}]
    }
    set points [list $xs]
    foreach x $box_edges {
        if {$x > $xs && $x < $xe} { lappend points $x }
    }
    lappend points $xe

    set left_min $huge
    set started 0
    set ended 0
    set active {}
    set farthest [list -1 $xs]
    for {set s 0} {$s < [llength $points] - 1} {incr s} {
        set p [lindex $points $s]
        set q [lindex $points [expr {$s + 1}]]
        while {$started < $box_count && [lindex $by_left $started 1] <= $p} {
            dict set active [lindex $by_left $started 0] 1
            incr started
        }
        while {$ended < $box_count && [lindex $by_right $ended 1] <= $p} {
            set i [lindex $by_right $ended 0]
            dict unset active $i
            set left_min [expr {min($left_min, [lindex $dy $i] - [lindex $box_list $i 2])}]
            incr ended
        }
        set over $huge
        foreach i [dict keys $active] {
            set over [expr {min($over, [lindex $dy $i])}]
        }
        set right [lindex $right_min $started]
        set x [expr {min(max(($right - $left_min) / 2.0, $p), $q)}]
        set distance [expr {min($over, $x + $left_min, $right - $x)}]
        if {$distance > [lindex $farthest 0]} { set farthest [list $distance $x] }
    }
    return $farthest
}

set per_micron [expr {double([$block getDbUnitsPerMicron])}]
set farthest -1
set farthest_at {}
set rows_beyond 0
set row_count 0
if {$have_spares} {
    foreach row [$block getRows] {
        set site [$row getSite]
        lassign [$row getOrigin] origin_x origin_y
        set xs [expr {$origin_x + [$site getWidth] / 2.0}]
        set xe [expr {$xs + ([$row getSiteCount] - 1) * [$row getSpacing]}]
        set yc [expr {$origin_y + [$site getHeight] / 2.0}]
        lassign [row_farthest $xs $xe $yc] distance x
        incr row_count
        if {$distance > $spare_reach * $per_micron} { incr rows_beyond }
        if {$distance > $farthest} {
            set farthest $distance
            set farthest_at [format "%.2f %.2f" [expr {$x / $per_micron}] [expr {$yc / $per_micron}]]
        }
    }
}
if {$have_spares} {
    set reach_detail "farthest site [format %.2f [expr {$farthest / $per_micron}]] um from a cluster at ($farthest_at),"
    append reach_detail " $rows_beyond of $row_count rows beyond $spare_reach um"
} else {
    set reach_detail "no spare clusters"
}
report [expr {$have_spares && $row_count > 0 && $rows_beyond == 0}] "spare reach" $reach_detail

# Mix and shape
# A cluster must fill 2 or 3 adjacent rows, and its box may be at most spare_gaps wider than its
# widest row packed without gaps. As built that row is the gates' at 2.43 um, so the bound is
# 2.93 um.
set expected {}
dict for {cell count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} { lappend expected "$cell $index" }
}
set expected [lsort $expected]
set row_order {}
foreach y [lsort -integer -unique [lmap row [$block getRows] {lindex [$row getOrigin] 1}]] {
    dict set row_order $y [dict size $row_order]
}
set mix_faults [lmap name $misnamed {string cat "$name misnamed"}]
set widest 0.0
set cell_count 0
dict for {cluster members} $clusters {
    set found {}
    set row_widths {}
    foreach member $members {
        lassign $member inst cell index
        set master [$inst getMaster]
        if {[$master getName] ne "$cell$spare_suffix"} {
            lappend mix_faults "[$inst getName] is [$master getName]"
        }
        lappend found "$cell $index"
        dict incr row_widths [lindex [$inst getLocation] 1] [$master getWidth]
        incr cell_count
    }
    if {[lsort $found] ne $expected} {
        lappend mix_faults "$cluster holds [llength $found] cells, not the mix"
    }
    set ordinals [lsort -integer [lmap y [dict keys $row_widths] {
        expr {[dict exists $row_order $y] ? [dict get $row_order $y] : -1}
    }]]
    set span [expr {[lindex $ordinals end] - [lindex $ordinals 0] + 1}]
    if {[lindex $ordinals 0] < 0 || [llength $ordinals] ni {2 3} || $span != [llength $ordinals]} {
        lappend mix_faults "$cluster on [llength $ordinals] rows spanning $span"
    }
    lassign [dict get $boxes $cluster] x0 y0 x1 y1
    set width [microns [expr {$x1 - $x0}]]
    set packed [microns [tcl::mathfunc::max {*}[dict values $row_widths]]]
    set widest [expr {max($widest, $width)}]
    if {$width > $packed + $spare_gaps + 1e-6} {
        lappend mix_faults "$cluster [format %.2f $width] um wide, rows pack to [format %.2f $packed] um"
    }
}
report [expr {$have_spares && [llength $mix_faults] == 0}] "spare mix" \
    "[dict size $clusters] clusters, $cell_count cells, widest [format %.2f $widest] um [join [lrange $mix_faults 0 4] {, }]"

# Inputs on the low tie
set input_count 0
set tie_faults {}
dict for {cluster members} $clusters {
    set low [$block findNet spare_${cluster}_tie_low]
    set high [$block findNet spare_${cluster}_tie_high]
    set low_name [expr {$low eq "NULL" ? "" : [$low getName]}]
    foreach member $members {
        lassign $member inst cell
        if {[$inst getName] in $eco_used} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {$cell eq "SDFHx1" && $pin eq "CLK"} continue
            incr input_count
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne $low_name} { lappend tie_faults "[$inst getName]/$pin" }
        }
    }
    if {$low eq "NULL"} {
        lappend tie_faults "no spare_${cluster}_tie_low"
    } else {
        set drivers [lmap iterm [$low getITerms] {
            if {![$iterm isOutputSignal]} continue
            string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }]
        if {$drivers ne [list spare_${cluster}_TIELOx1_0/L] || [llength [$low getBTerms]] > 0} {
            lappend tie_faults "$low_name driven by [join $drivers {, }]"
        }
    }
    set tie [$block findInst spare_${cluster}_TIEHIx1_0]
    set tie_net [expr {$tie eq "NULL" ? "NULL" : [[$tie findITerm H] getNet]}]
    if {$high eq "NULL" || $tie_net eq "NULL" || [$tie_net getName] ne [$high getName]} {
        lappend tie_faults "spare_${cluster}_TIEHIx1_0/H off its tie_high"
    }
}
report [expr {$input_count > 0 && [llength $tie_faults] == 0}] "spare inputs" \
    "$input_count inputs, [llength $tie_faults] off their cluster's ties [join [lrange $tie_faults 0 4] {, }]"

# Open outputs
proc loads_of {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    return $loads
}

set output_count 0
set loaded {}
dict for {cluster members} $clusters {
    foreach member $members {
        lassign $member inst cell
        if {[$inst getName] in $eco_used} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {"$cell $pin" in {"TIELOx1 L" "TIEHIx1 H"}} continue
            incr output_count
            set net [$iterm getNet]
            if {$net ne "NULL" && [loads_of $net] > 0} { lappend loaded "[$inst getName]/$pin" }
        }
    }
    set high [$block findNet spare_${cluster}_tie_high]
    if {$high eq "NULL" || [loads_of $high] > 0} { lappend loaded spare_${cluster}_tie_high }
}
report [expr {$output_count > 0 && [llength $loaded] == 0}] "spare outputs" \
    "$output_count outputs, [llength $loaded] loaded [join [lrange $loaded 0 4] {, }]"

# In use
# Each spare that the ECO names has every input off its tie net and drives a load.
if {$eco_mode} {
    set use_faults {}
    foreach name $eco_used {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { lappend use_faults "no $name"; continue }
        regexp {^(spare_.*)_[A-Za-z0-9]+_[0-9]+$} $name -> cluster
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal]} {
                if {$net eq "NULL" || [$net getName] eq "${cluster}_tie_low"} { lappend use_faults "$name/$pin" }
            } elseif {$net eq "NULL" || [loads_of $net] == 0} {
                lappend use_faults "$name/$pin open"
            }
        }
    }
    set counts {}
    foreach name $eco_used {
        regexp {_([A-Za-z0-9]+)_[0-9]+$} $name -> cell
        dict incr counts $cell
    }
    report [expr {[llength $eco_used] > 0 && [llength $use_faults] == 0}] "spare use" \
        "[llength $eco_used] spares in use ([join [lmap {cell count} $counts {string cat $count " " $cell}] {, }]), [llength $use_faults] on a tie or open [join [lrange $use_faults 0 4] {, }]"
}

# Out of the chains
set touching {}
foreach inst $spare_flops {
    foreach pin {SI QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL" && [dict exists $chain_nets [$net getName]]} {
            lappend touching "[$inst getName]/$pin"
        }
    }
}
set chain_detail [join [lrange [concat $chained_spares $touching] 0 4] {, }]
report [expr {[llength $spare_flops] > 0 && [llength $chained_spares] + [llength $touching] == 0}] "spare chains" \
    "[llength $spare_flops] spare flops, [llength $chained_spares] in a chain, [llength $touching] pins on a chain net $chain_detail"

# Clocks
# SPARE_CLOCK=root before the tree, where the flops sit on clk itself, and leaf after it, where
# each must be on a leaf net that reaches clk through buffers and inverters alone. A leaf drives
# no buffer, inverter or clock gate.
proc clock_path {net root} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return open }
        if {[$net getName] eq [$root getName]} { return [list root $depth] }
        set drivers [lmap iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set iterm
        }]
        if {[llength $drivers] != 1} { return "[llength $drivers] drivers on [$net getName]" }
        set inst [[lindex $drivers 0] getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return "[$inst getName] [[$inst getMaster] getName]" }
        set inputs [lmap iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]
        set net [[lindex $inputs 0] getNet]
    }
    return "no clk within 64 levels"
}

set clock_mode [expr {[info exists ::env(SPARE_CLOCK)] ? $::env(SPARE_CLOCK) : "root"}]
set clock_port [$block findBTerm clk]
set clock_root [expr {$clock_port eq "NULL" ? "NULL" : [$clock_port getNet]}]
set clock_faults {}
foreach inst $spare_flops {
    set net [[$inst findITerm CLK] getNet]
    set name [$inst getName]
    if {$clock_root eq "NULL"} {
        lappend clock_faults "no clk net"
        break
    }
    switch -- $clock_mode {
        root {
            if {$net eq "NULL" || [$net getName] ne [$clock_root getName]} { lappend clock_faults $name }
        }
        leaf {
            set path [clock_path $net $clock_root]
            if {$path eq "root 0"} {
                lappend clock_faults "$name on clk itself"
                continue
            }
            if {[lindex $path 0] ne "root"} {
                lappend clock_faults "$name from $path"
                continue
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
                    lappend clock_faults "$name ([$net getName] feeds [[$iterm getInst] getName])"
                    break
                }
            }
        }
        default {
            lappend clock_faults "SPARE_CLOCK=$clock_mode is neither root nor leaf"
            break
        }
    }
}
report [expr {[llength $spare_flops] > 0 && [llength $clock_faults] == 0}] "spare clocks" \
    "[llength $spare_flops] spare flops checked for $clock_mode, [llength $clock_faults] astray [join [lrange $clock_faults 0 4] {, }]"

# ROUTING LAYERS
set tech [ord::get_db_tech]
set top_signal [lindex [split $signal_layers -] end]
set top_level [[$tech findLayer $top_signal] getRoutingLevel]
report [expr {$top_signal eq "M7"}] "signal layers" "signals on $signal_layers, clocks on $clock_layers"
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high_pins [$bterm getName] }
        }
    }
}
report [expr {[llength $high_pins] == 0}] "pin layers" "[llength $high_pins] signal pins above $top_signal"
# Signal wiring is read from the DEF's NETS section, which holds the routed layers of each net.
set high_wires {}
set def [open $::env(LAYOUT_DEF)]
set in_nets 0
set net_name ""
while {[gets $def line] >= 0} {
    if {[regexp {^NETS [0-9]+ ;} $line]} { set in_nets 1; continue }
    if {[string match "END NETS*" $line]} break
    if {!$in_nets} continue
    regexp {^\s*-\s+(\S+)} $line -> net_name
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(M[0-9]+)} $line] {
        if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} { lappend high_wires $net_name }
    }
}
close $def
report [expr {[llength $high_wires] == 0}] "signal wires" "[llength [lsort -unique $high_wires]] signal nets above $top_signal"
set top_supply {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} { lappend top_supply [$net getName] }
        }
    }
}
report [expr {[lsort -unique $top_supply] eq {VDD VSS}}] "power layers" "M8 and M9 carry [lsort -unique $top_supply]"

# SUPPLIES
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} { lappend open [$inst getName] }
    }
}
report [expr {[llength $open] == 0}] supplies "[llength $open] cells with a supply pin off its net [lrange $open 0 4]"

if {$failures > 0} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
