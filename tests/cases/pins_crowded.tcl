# Forty memory-port pins crowded into 2 um of the east edge, at one track apart, where the
# derivative's pin density item must fail.
set moved 0
set step [ord::microns_to_dbu 0.048]
set start [ord::microns_to_dbu 130.0]
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    if {![string match mem_req_addr* $bterm] || $moved >= 40} continue
    set pin [lindex [[$block findBTerm $bterm] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set height [expr {[$box yMax] - [$box yMin]}]
    set left [$box xMin]
    set right [$box xMax]
    set y [expr {$start + $moved * $step}]
    set layer [$box getTechLayer]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer $left $y $right [expr {$y + $height}]
    incr moved
}
if {$moved < 40} { error "only $moved memory-port pins found" }
