source flow/config.tcl
read_views $corners
read_db $results/7_place.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder puts SRAM clock pins on a macro tree of their own, clocked well apart from the
# registers around them. They leave the clock net here and join the register tree's leaves below.
set clock_net [[$block findBTerm clk] getNet]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_pins $iterm
    }
}
foreach iterm $macro_pins {
    $iterm disconnect
}
puts "[llength $macro_pins] macro clock pins taken off [$clock_net getName]"

# TREE
set clock_tree_options {}
run_hook clock_tree_options
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_options

# LEAVES FOR THE MACROS
# Each macro gets a leaf buffer of its own beside its clock pins, fed from the net that feeds the
# nearest ungated register leaf. Hung straight on a register leaf, a macro 60 um away saw 290 ps of
# slew and came 170 ps late. A leaf qualifies when no clock gate stands between it and the clock pin.
proc ungated {net} {
    global clock_net
    while {$net ne $clock_net} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

set leaves {}
foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ![ungated $net]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
            lappend leaves [list [[$inst findITerm A] getNet] {*}[$inst getLocation]]
            break
        }
    }
}
puts "[llength $leaves] ungated register leaves"

set macro_leaf_master [[ord::get_db] findMaster $macro_clock_buffer]
set pins_by_macro {}
foreach iterm $macro_pins {
    dict lappend pins_by_macro [[$iterm getInst] getName] $iterm
}
set index 0
dict for {macro pins} $pins_by_macro {
    lassign [[lindex $pins 0] getAvgXY] found x y
    set box [[[lindex $pins 0] getInst] getBBox]
    set halo [ord::microns_to_dbu [expr {$macro_halo + 0.5}]]
    set x [expr {$x <= [$box xMin] ? [$box xMin] - $halo - [$macro_leaf_master getWidth] : [$box xMax] + $halo}]
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set buffer [odb::dbInst_create $block $macro_leaf_master clkbuf_macro_$index]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block clknet_macro_$index]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $leaf_net
    foreach iterm $pins {
        $iterm connect $leaf_net
    }
    puts "$macro fed from [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um away"
    incr index
}
detailed_placement

# CONSTRAINTS AGAINST THE TREE
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1

# SCAN ORDER BY LEAF
# The chains were stitched by position before the tree existed, so neighbours often sat on leaves
# whose latencies differ by more than the short scan wire covers, and hold repair padded them.
# Each chain keeps its flops and ports; they are ordered again leaf by leaf, passing from a leaf
# to a near one of similar latency, before hold repair sees them.
source flow/scan_order.tcl
estimate_parasitics -placement

# REPAIR
repair_setup
repair_hold
detailed_placement
check_placement

report_stage 8_cts
save_stage 8_cts
