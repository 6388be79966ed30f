source flow/config.tcl
set threads 4
read_physical
read_db $results/$::env(STAGE).odb
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc inputs_of {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
    }
    return $inputs
}

# Inverters pass as buffers, because the kit's flops have only QN and an output of RTL polarity
# needs one after the flop.
proc is_flop {master} { regexp {^(DFF|SDF)} $master }
proc is_repeater {master} { regexp {^(BUF|HB|INV)} $master }

# Follows a net back through buffers and inverters and returns the output pin that drives it.
proc source_of {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
        if {![is_repeater [[$inst getMaster] getName]]} { return $driver }
        set net [[lindex [inputs_of $inst] 0] getNet]
    }
    return NULL
}

# RESET SIGNALS
# A reset signal is a net whose whole input cone is built from the synchronizer flops, the reset
# pins and test_mode, the bypass that shift mode uses. The cone is a few gates deep.
set reset_ports {rst_n rst_axi_n}
set reset_leaves [concat $reset_ports test_mode]

proc is_synchronizer {inst} {
    foreach pattern $::scan_exclude {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    return 0
}

proc is_reset {net} {
    set pending [list $net]
    set seen {}
    set from_reset 0
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[dict size $seen] > 32} { return 0 }
        set ports [lmap bterm [$net getBTerms] {$bterm getName}]
        if {[llength $ports] > 0} {
            set port [lindex $ports 0]
            if {$port ni $::reset_leaves} { return 0 }
            if {$port in $::reset_ports} { set from_reset 1 }
            continue
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {[is_synchronizer $inst]} { set from_reset 1; continue }
        if {[is_flop [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} { return 0 }
        foreach iterm [inputs_of $inst] { lappend pending [$iterm getNet] }
    }
    return $from_reset
}

# OUTPUTS
# An output is registered when it comes from a flop through buffers and inverters, or through one
# gate whose other inputs are all reset signals. Synthesis may fold the reset's test_mode select
# into that gate (an AO21 with two reset inputs), so the gate's kind and width are left free.
set outputs 0
set gated 0
set faults {}
set distances {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    incr outputs
    set name [$bterm getName]
    set source [source_of [$bterm getNet]]
    if {$source eq "NULL"} {
        lappend faults "$name: no driver"
        continue
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {![is_flop $master]} {
        set inputs [inputs_of $inst]
        set flop_inputs {}
        set reset_inputs 0
        foreach iterm $inputs {
            set before [source_of [$iterm getNet]]
            if {$before ne "NULL" && [is_flop [[[$before getInst] getMaster] getName]]
                && ![is_synchronizer [$before getInst]]} {
                lappend flop_inputs $before
            } elseif {[is_reset [$iterm getNet]]} {
                incr reset_inputs
            }
        }
        if {[llength $flop_inputs] != 1 || $reset_inputs != [llength $inputs] - 1} {
            lappend faults "$name: driven by [$inst getName] ($master)"
            continue
        }
        incr gated
        set inst [[lindex $flop_inputs 0] getInst]
    }

    # DISTANCE
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    lassign [$inst getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs([$pin xMin] - $x) + abs([$pin yMin] - $y)}]]
    lappend distances [list $distance $name [$inst getName]]
}

foreach fault [lrange $faults 0 19] {
    puts "not registered: $fault"
}
set distances [lsort -real -decreasing -index 0 $distances]
foreach entry [lrange $distances 0 9] {
    puts [format "%.1f um from %s to its flop %s" {*}$entry]
}
lassign [concat [lindex $distances 0] {0.0 none}] farthest farthest_port
set verdict [expr {[llength $faults] == 0 && $outputs > 0 ? "PASS" : "FAIL"}]
puts [format "outputs-registered: %d of %d outputs from a flop (%d through a reset gate), farthest flop %.1f um from %s, on %s: %s" \
    [expr {$outputs - [llength $faults]}] $outputs $gated $farthest $farthest_port $::env(STAGE) $verdict]
if {$verdict ne "PASS"} { exit 1 }
