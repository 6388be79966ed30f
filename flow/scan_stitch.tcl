source flow/config.tcl
load_stage 5_global_place

set block [ord::get_db_block]

# CHAINS
# Flops are dealt into equal columns by x. Each chain climbs the west half of its column and comes
# back down the east half, so it starts and ends at its own pins on the south edge.
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
    set column [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {($length + 1) / 2}]
    set up [lsort -integer -index 2 [lrange $column 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $column $half end]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    foreach entry [concat $up $down] {
        set flop [lindex $entry 0]
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan"]
            $output connect $previous
        }
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    $port disconnect
    $port connect $previous
    puts "chain $chain: $length flops"
}
remove_dangling $block

save_stage 6_scan_stitch
