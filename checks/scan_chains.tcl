source flow/config.tcl
set threads 4
read_physical
read_db $results/$::env(STAGE).odb
set block [ord::get_db_block]

# NETLIST
set no_function {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend no_function [$master getName] }
    }
}
write_verilog -remove_cells [lsort -unique $no_function] $::env(NETLIST)

# CHAINS
# Each chain is followed backwards from its scan_out port by the single driver of every net, so a
# fork or a loop cannot mislead the count. Every SDFH captures SI and drives QN, so it inverts once,
# and so does every inverter on the way. A broken chain is reported and left out of the table, and
# the scan-shift target stops on it, while the netlist still serves the reset simulation.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

set chained {}
set failures 0
set report [open $::env(CHAIN_REPORT) w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set start "scan_in\[$chain\]"
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    set inverters 0
    set fault ""
    while {1} {
        if {$net eq "NULL"} { set fault "an unconnected net"; break }
        set ports [lmap bterm [$net getBTerms] {$bterm getName}]
        if {$start in $ports} break
        set driver [driver_of $net]
        if {$driver eq "NULL"} { set fault "net [$net getName] with no driver"; break }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
            if {[dict exists $chained [$inst getName]]} { set fault "[$inst getName] twice"; break }
            dict set chained [$inst getName] $chain
            incr length
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^INV} $master]} {
            incr inverters
            set net [[$inst findITerm A] getNet]
        } else {
            set fault "[$inst getName] ($master) in the path"
            break
        }
    }
    if {$fault ne ""} {
        puts "chain fault: chain $chain is broken at $fault"
        incr failures
        continue
    }
    set inverted [expr {($length + $inverters) % 2}]
    puts $report "$chain $length $inverted"
    puts "chain $chain: $length flops, $inverters inverters, output inverted $inverted"
}
close $report

# COVERAGE
# Spare flops belong to no chain. One counts as spare only with its scan input on its cluster's tie.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[regexp {^spare_(.+)_SDFHx1_\d+$} [$inst getName] -> cluster]} {
        set input [[$inst findITerm SI] getNet]
        if {$input ne "NULL" && [$input getName] eq "spare_${cluster}_tie_low"} {
            incr spare_flops
            continue
        }
    }
    incr scan_flops
    if {![dict exists $chained [$inst getName]]} {
        puts "chain fault: scan flop [$inst getName] is on no chain"
        incr failures
    }
}
puts "scan flops: $scan_flops, on chains: [dict size $chained], spare flops left out: $spare_flops, chain faults: $failures"
