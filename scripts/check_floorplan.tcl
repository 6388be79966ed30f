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
report [expr {$used <= $utilization}] utilization \
    "[format %.1f [expr {100 * $used}]]% of the core, target [format %.0f [expr {100 * $utilization}]]%"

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
set band_height [expr {($l2_bottom - $row_band - $band_base) / 4.0}]
for {set p 0} {$p < 4} {incr p} {
    set low [expr {$band_base + $p * $band_height}]
    set high [expr {$low + $band_height}]
    check_pins "requests $p" "req${p}_*" west $low $high
    check_pins "returns $p" "ret${p}_*" west $low $high
    check_pins "translations $p" "xlt${p}_*" east $low $high
}
check_pins "memory port" "mem_*" east [expr {$die_height / 2}]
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

set lengths {}
set chained 0
set chain_faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set end ""
    while {$net ne "NULL" && $length <= 100000} {
        set step [next_in_chain $net]
        if {$step eq ""} break
        lassign $step kind item
        if {$kind eq "port"} { set end $item; break }
        incr length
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
    if {[string match SDFH* $master]} { incr scan_flops }
    if {[regexp {^(DFF|ASYNC_DFF)} $master]} { lappend plain_flops [$inst getName] }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
report [expr {[llength $lengths] == $scan_chains && [llength $chain_faults] == 0}] "scan chains" \
    "$scan_chains chains [join $chain_faults {; }]"
report [expr {$longest - $shortest <= 1}] "scan balance" "$shortest to $longest flops a chain"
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
